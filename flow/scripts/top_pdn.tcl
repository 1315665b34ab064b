# Top power grid

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lane columns
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pcu_lane"} {
        set box [$inst getBBox]
        lappend columns [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    }
}
set columns [lsort -real -unique -index 0 $columns]
lassign [lindex $columns 0] lane_west lane_east
set column_pitch [expr {[lindex $columns 1 0] - $lane_west}]
set lane_centre [expr {($lane_west + $lane_east) / 2}]
set channel_centre [expr {($lane_east + [lindex $columns 1 0]) / 2}]

# pdngen measures a stripe offset from the core's west edge to the centre
# of the first strap of the pair.
proc pair_offset {centre width spacing pitch core_x} {
    set first [expr {$centre - ($width + $spacing) / 2 - $core_x}]
    return [format %.3f [expr {fmod($first, $pitch)}]]
}

# Standard cell grid
# M5 and M6 serve the spine, channel and margin rows. The M5 pitch divides
# the lane column pitch, so every channel gets two strap pairs, each half a
# pitch from its centre, and no row end is left far from one.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set m5_pitch [format %.3f [expr {$column_pitch / 45}]]
set m5_offset [pair_offset [expr {$channel_centre - $m5_pitch / 2}] 0.12 0.072 $m5_pitch $core_x]
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Upper grid
# The IR check draws each lane's current at the middle of its M6 supply
# pins, so an M7 pair stands on every lane's centre line, and so does an M9
# pair under the bumps of that column (top_bumps.py). Both pitches divide
# the lane column pitch. M8 and M9 carry power alone.
set m7_pitch [format %.3f [expr {$column_pitch / 20}]]
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.072 -pitch $m7_pitch \
    -offset [pair_offset $lane_centre 0.544 0.072 $m7_pitch $core_x]
add_pdn_stripe -grid top -layer M8 -width 1.8 -spacing 1.32 -pitch 6.24 -offset 2.0
set m9_pitch [format %.3f [expr {$column_pitch / 36}]]
add_pdn_stripe -grid top -layer M9 -width 1.8 -spacing 1.32 -pitch $m9_pitch \
    -offset [pair_offset $lane_centre 1.8 1.32 $m9_pitch $core_x]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen's default V6 and V8 arrays break the deck's cut spacing (45 nm and
# 57 nm), so these connections set their own cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Lanes
# The M7 straps land on each lane's M6 supply pins.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells pcu_lane -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.08 0.08}
