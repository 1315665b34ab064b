# ECO on a routed level, timed with sign-off's own parasitics: port
# buffers, the lane's enable register, the last setup and hold misses

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# The port budgets count from the mean register clock arrival when the SDC
# is read, so the parasitics come first. Read the other way round, the
# mean came from unloaded wires and the ECO saw setup 60 ps worse than
# sign-off at the scan inputs.
set parasitics $::env(PCU_ECO_PARASITICS)
read_spef -corner slow $parasitics/SS.spef
read_spef -corner fast $parasitics/FF.spef
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source $::env(PCU_SDC_FILE)
set_propagated_clock [all_clocks]
puts "eco: before, setup [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file delete $::env(RESULTS_DIR)/6_eco_swaps.txt
set_dont_use $::env(DONT_USE_CELLS)

# Outline and pins of a master, to tell a Vt twin from another cell
proc layout_key {master} {
    set key [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend key [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    # Some Vt flavours carry their implant as an obstruction, which the
    # router does not see.
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
            lappend key [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
    return $key
}

# repair_timing's Vt sequence can also size a cell up (SizeUpMatch), which
# moves its pins, so such a cell goes back to its old master.
proc revert_resizes {before} {
    set db [ord::get_db]
    set reverted 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            continue
        }
        set old_master [$db findMaster [lindex [dict get $before $name] 0]]
        if {$old_master ne [$inst getMaster] && [layout_key $old_master] ne [layout_key [$inst getMaster]]} {
            replace_cell $name [$old_master getName]
            incr reverted
        }
    }
    return $reverted
}

# Cells as they stand, so that the changed ones can be found afterwards
set before {}
set moved_nets {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set routed_nets {}
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        lappend routed_nets $net
    }
}

remove_fillers
global_route -congestion_iterations 30
global_route -start_incremental

# scan_out port buffers
# In the lane the lockup latches sit at the scan_out pins and drive them
# directly, so each port without a buffer gets one beside its pin.
foreach port [get_ports scan_out*] {
    set bterm [$block findBTerm [get_full_name $port]]
    if {[string match BUF* [[[[[$bterm getNet] getFirstOutput] getInst] getMaster] getName]]} {
        continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    set name [string map {[ _ ] {}} [get_full_name $port]]
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx4_ASAP7_75t_L \
        -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron] + 1.0}]] \
        -buffer_name ${name}_buffer
}

# Clock pins beyond the slew limit
# repair_design put a repeater on a TAP clock net and left one register
# 122 um from it (107 ps at TT against 60). A register whose clock pin is
# that slow and that far from its driver gets a buffer of its own beside it.
set clock_slew_limit 70.0
set clock_pin_buffers 0
foreach pin [get_pins -hierarchical -filter "is_register_clock == 1"] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $clock_slew_limit} {
        continue
    }
    set clock_iterm [sta::sta_to_db_pin $pin]
    set driver [[$clock_iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    lassign [$clock_iterm getAvgXY] found x y
    lassign [$driver getAvgXY] found driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) < 30 * $dbu} {
        continue
    }
    set suffix "slew_$clock_pin_buffers"
    insert_buffer -load_pins [list $pin] -buffer_cell BUFx4_ASAP7_75t_L \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clock_pin_$suffix -net_name clock_pin_net_$suffix
    incr clock_pin_buffers
    puts [format "eco: %s clock pin buffered, %.0f um from its driver" [get_full_name $pin] \
        [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}]]
}
puts "eco: $clock_pin_buffers clock pin buffers"

# Port registers
# Their clocks come from the tree alone, which balances them to the mean at
# SS and FF. A port register is never moved here, and useful skew below
# passes it by. An earlier ECO moved 21 of them by its own measure, and
# sign-off found 7 outside the window.
set port_inputs {}
foreach port [all_inputs -no_clocks] {
    if {![string match ta_* [get_name $port]] && [get_name $port] ne "scan_en"} {
        lappend port_inputs $port
    }
}
set port_outputs {}
foreach port [all_outputs] {
    if {![string match ta_* [get_name $port]]} {
        lappend port_outputs $port
    }
}
set port_registers {}
foreach cell [concat [get_fanout -from $port_inputs -endpoints_only -flat -only_cells] \
                     [get_fanin -to $port_outputs -startpoints_only -flat -only_cells]] {
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        continue
    }
    set pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
    if {[llength $pin] == 1} {
        dict set port_registers [get_full_name $cell] $pin
    }
}

# Lane entry gate enable register
# The builder balanced clk_en_q against the gated trees and left it later
# than the mean of the other port registers. It moves up its own delay
# chain to the net whose arrival at SS is nearest that mean, and the
# buffers it leaves behind go.
set enable_inst [$block findInst {clk_en_q$_DFF_P_}]
if {$enable_inst ne "NULL"} {
    set arrivals {}
    foreach pin [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "is_register_clock == 1"] {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    set mean_ss [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set enable_pin [$enable_inst findITerm CLK]
    set best [$enable_pin getNet]
    set best_error [expr {abs([get_property [get_pins {clk_en_q$_DFF_P_/CLK}] arrival_max_rise] - $mean_ss)}]
    set net $best
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set input [[$driver getInst] findITerm A]
        set net [$input getNet]
        set error [expr {abs([get_property [get_pins [[$driver getInst] getName]/A] arrival_max_rise] - $mean_ss)}]
        if {$error < $best_error} {
            set best $net
            set best_error $error
        }
    }
    if {$best ne [$enable_pin getNet]} {
        lappend moved_nets $best
        set old [$enable_pin getNet]
        $enable_pin disconnect
        $enable_pin connect $best
        while {[$old getITermCount] == 1} {
            set buffer [[$old getFirstOutput] getInst]
            set next [[$buffer findITerm A] getNet]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $old
            set old $next
        }
    }
    puts [format "eco: clk_en_q at %.1f ps against a mean of %.1f ps at SS" \
        [get_property [get_pins {clk_en_q$_DFF_P_/CLK}] arrival_max_rise] $mean_ss]
}

# Nets that sign-off's routing check named are routed again too.
if {[info exists ::env(PCU_ECO_REROUTE)]} {
    foreach name $::env(PCU_ECO_REROUTE) {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {[ \\[ ] \\]} $name]]
        }
        if {$net eq "NULL"} {
            error "eco: no net $name to route again"
        }
        lappend moved_nets $net
    }
}

# Nets that the repair makes or changes take the placement estimate,
# every other net sign-off's extraction again. Without an estimate the
# resizer saw no wire on its new nets, and the f179e8d ECO drove 49 fF
# with BUFx2 slew buffers (704 ps at SS in sign-off). The global route's
# estimate fails on nets that the inserts above have changed (RSZ-0074),
# and insert_buffer with an estimate in place stops on a division by zero
# in the legaliser, so the estimate comes after the inserts and the skew
# buffers below are made in the database.
estimate_parasitics -placement
read_spef -corner slow $parasitics/SS.spef
read_spef -corner fast $parasitics/FF.spef

# Slew and capacitance
# With sign-off's extraction, long nets at the top's edges and across the
# spine miss the slew limit, so the design rules are mended first.
repair_design

# Lane input margin
# The lane's slow view reads setup at its inputs better than flat timing
# does when the slew at the pin is large. On the routed top of 9660e49,
# lane 5's rst_n had +3.1 ps here and -25.2 ps flat, with 120 ps of slew
# at the pin. Lane inputs are therefore repaired with 30 ps of setup
# uncertainty on top of the clock's 30 ps, for this ECO only.
set lane_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == pcu_lane" *] -filter "name == clk"]
set_clock_uncertainty -setup 60 $lane_clock_pins

# Setup by Vt swaps, then by sizing
# Global routing meets timing with the calibrated estimate, so the ECO
# mends what extraction moved without new cells. A Vt twin keeps the
# cell's outline and pins, so its wires stand. Any other change makes the
# router redo the whole top, and in the make signoff of 278c272 and of
# 9660e49 that route stopped on DRT-1231 at lane pins on every attempt.
# Sizing and useful skew therefore run only when Vt swaps leave a miss
# at the clock's own uncertainty.
set before_swaps {}
foreach inst [$block getInsts] {
    dict set before_swaps [$inst getName] [list [[$inst getMaster] getName]]
}
repair_timing -setup -setup_margin 5 -sequence vt_swap -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
    -skip_buffering
puts "eco: [revert_resizes $before_swaps] resized cells back to their masters"
puts "eco: after Vt swaps, setup [sta::format_time [sta::worst_slack_cmd max] 1] ps with the lane input margin"
set_clock_uncertainty -setup 30 $lane_clock_pins
puts "eco: after Vt swaps, setup [sta::format_time [sta::worst_slack_cmd max] 1] ps"

# Clock branches by Vt
# Routing can leave a gated branch well ahead of the branch that launches
# into it. On the routed top of 9660e49 the decoder's packet registers were
# clocked 123 ps before the scheduler's active register, and Vt swaps on
# the data path left 30 ps of that miss. Below the point where the worst
# path's two branches part, one clock buffer at a time then changes Vt,
# the capture side to the slowest and else the launch side to the
# fastest, as long as setup improves and hold stays met. Data path swaps
# follow each pass. The wires stay as they are.
proc clock_buffers {pin} {
    set buffers {}
    set iterm [sta::sta_to_db_pin $pin]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        lappend buffers $inst
        set iterm ""
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {A CLK}} {
                set iterm $candidate
            }
        }
        if {$iterm eq "" || [$iterm getNet] eq "NULL"} {
            break
        }
    }
    return $buffers
}

proc vt_twin {master flavour} {
    if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} [$master getName] -> base current] || $current eq $flavour} {
        return ""
    }
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_$flavour]
    if {$twin eq "NULL" || [layout_key $twin] ne [layout_key $master]} {
        return ""
    }
    return [$twin getName]
}

# Returns 0 when no buffer of the worst path's branches improves setup.
proc clock_vt_step {hold_floor} {
    set wns [sta::worst_slack_cmd max]
    set path_end [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
    set capture [get_pins -quiet -of_objects [get_cells -of_objects [$path_end pin]] -filter "is_register_clock == 1"]
    set launch [get_pins -quiet -of_objects [get_cells -of_objects [get_property $path_end startpoint]] \
        -filter "is_register_clock == 1"]
    if {[llength $capture] != 1 || [llength $launch] != 1} {
        return 0
    }
    set capture_chain [clock_buffers $capture]
    set launch_chain [clock_buffers $launch]
    set candidates {}
    foreach {chain other flavour} [list $capture_chain $launch_chain R $launch_chain $capture_chain SL] {
        set side {}
        foreach inst $chain {
            if {[lsearch -exact $other $inst] >= 0} {
                break
            }
            set twin [vt_twin [$inst getMaster] $flavour]
            if {$twin ne ""} {
                set side [linsert $side 0 [list $inst $twin]]
            }
        }
        lappend candidates {*}$side
    }
    foreach candidate $candidates {
        lassign $candidate inst twin
        set old [[$inst getMaster] getName]
        replace_cell [$inst getName] $twin
        if {[sta::worst_slack_cmd max] > $wns && [sta::worst_slack_cmd min] >= $hold_floor} {
            puts [format "eco: %s to %s, setup %.1f ps" [$inst getName] $twin [expr {[sta::worst_slack_cmd max] * 1e12}]]
            return 1
        }
        replace_cell [$inst getName] $old
    }
    return 0
}

set hold_floor [expr {min(0.0, [sta::worst_slack_cmd min])}]
set clock_swaps 0
for {set pass 0} {$pass < 3 && [sta::worst_slack_cmd max] < 0.0} {incr pass} {
    for {set round 0} {$round < 40 && [sta::worst_slack_cmd max] < 0.0} {incr round} {
        if {![clock_vt_step $hold_floor]} {
            break
        }
        incr clock_swaps
    }
    repair_timing -setup -setup_margin 5 -sequence vt_swap -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
        -skip_buffering
    revert_resizes $before_swaps
}
puts "eco: $clock_swaps clock buffers to another Vt, setup [sta::format_time [sta::worst_slack_cmd max] 1] ps"
set swaps_met [expr {[sta::worst_slack_cmd max] >= 0.0}]
if {!$swaps_met} {
    repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_buffering
}

# Useful skew on the last setup misses
# A register that still misses setup after repair gets its clock later
# through buffers at its clock pin, one at a time, as long as the paths it
# launches and hold at its own inputs keep the added delay plus the margin.
set skew_margin 5.0
set skew_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set skew_buffers 0
# A new buffer invalidates the timer's path objects, so the endpoints are
# kept by name.
set skew_ends {}
if {!$swaps_met} {
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
        lappend skew_ends [get_full_name [$path_end pin]]
    }
}
foreach end_name $skew_ends {
    set data_pin [get_pins $end_name]
    set register [get_cells -of_objects $data_pin]
    set clock_pin [get_pins -of_objects $register -filter "is_register_clock == 1"]
    if {[llength $clock_pin] != 1} {
        continue
    }
    set name [get_full_name $register]

    # Port registers keep the clock the tree gives them.
    if {[dict exists $port_registers $name]} {
        continue
    }
    for {set step 0} {$step < 3} {incr step} {
        set slack [get_property $data_pin slack_max]
        if {$slack >= $skew_margin} {
            break
        }
        set room_out [get_property [get_pins -of_objects $register -filter "direction == output"] slack_max]
        set room_hold 1e9
        foreach input [get_pins -of_objects $register -filter "direction == input && is_register_clock == 0"] {
            set hold [get_property $input slack_min]
            if {$hold ne "" && $hold < $room_hold} {
                set room_hold $hold
            }
        }
        set need [expr {$skew_margin - $slack}]
        if {$room_out < $need + $skew_margin || $room_hold < $need + $skew_margin} {
            break
        }
        set arrival [get_property $clock_pin arrival_max_rise]
        set location [[sta::sta_to_db_inst $register] getLocation]
        set suffix [string map {[ _ ] {} / _ $ _ \\ {}} $name]
        set clock_iterm [sta::sta_to_db_pin $clock_pin]
        set skew_net [odb::dbNet_create $block skew_clk_${step}_$suffix]
        $skew_net setSigType CLOCK
        set skew_inst [odb::dbInst_create $block $skew_master skew_${step}_$suffix]
        $skew_inst setLocation {*}$location
        $skew_inst setPlacementStatus PLACED
        set upper [$clock_iterm getNet]
        $clock_iterm disconnect
        [$skew_inst findITerm A] connect $upper
        [$skew_inst findITerm Y] connect $skew_net
        $clock_iterm connect $skew_net
        incr skew_buffers
        puts [format "eco: %s clock %.1f ps later, setup %.1f ps before" $name \
            [expr {[get_property $clock_pin arrival_max_rise] - $arrival}] $slack]
    }
}
puts "eco: $skew_buffers clock buffers for useful skew"

# Hold, with a handful of buffers at most
# repair_timing stops with RSZ-0060 when it reaches the cap, and the misses
# it leaves are sign-off's to report. The timing here is sign-off's own
# extraction, so hold gets no margin. With 5 ps, a top whose hold was met
# got five buffers, the first on lane 2's stream_counts inputs, and the
# router then found no access to that lane's stream_counts[23] pin
# (DRT-1231) on every retry.
if {[catch {repair_timing -hold -hold_margin 0 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
                -max_buffer_percent 0.05} message]} {
    if {![string match *RSZ-0060* $message]} {
        error $message
    }
    puts "eco: hold repair stopped at its buffer cap"
}

# Cells whose outline or pins changed
set db [ord::get_db]
set changed {}
set swaps {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        set old_master [$db findMaster [lindex [dict get $before $name] 0]]
        if {$old_master eq [$inst getMaster]} {
            continue
        }
        if {[layout_key $old_master] eq [layout_key [$inst getMaster]]} {
            lappend swaps [list $name [[$inst getMaster] getName]]
            continue
        }
    }
    lappend changed $inst
}
set lost_wires 0
foreach net $routed_nets {
    if {[$net getWire] eq "NULL"} {
        incr lost_wires
    }
}
puts "eco: [llength $swaps] cells swapped in place, [llength $changed] cells new or resized, $lost_wires nets without their wires"

# In-place ECO
# With only Vt swaps, the routing stands. Incremental global routing has
# taken the wires of the swapped cells' nets in this session, so the swaps
# are written out and made on the routed database by eco_in_place.tcl.
if {[llength $changed] == 0 && [llength $moved_nets] == 0} {
    set file [open $::env(RESULTS_DIR)/6_eco_swaps.txt w]
    foreach swap $swaps {
        puts $file $swap
    }
    close $file
    puts "eco: in place, [llength $swaps] Vt swaps written, no routing"
    exit
}

# Only new and resized cells move in legalisation.
foreach inst [$block getInsts] {
    if {[lsearch -exact $changed $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

# Nets of changed cells lose their wires and are routed again.
set rerouted 0
foreach net $moved_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental

# Pins that lose access
# The router can stop with DRT-1231 at a pin of an untouched cell beside a
# new or resized one, whose access its neighbours' wires now block. That
# cell's nets and those of every cell within 1 um of it lose their wires,
# and the router runs again, up to four times. The guides stay. At a lane
# pin, the pin's own net and the cells within 1 um of the pin are taken.
proc release_around {block inst term_name} {
    set released 0
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm $term_name]
        if {$iterm eq "NULL"} {
            error "eco: no pin $term_name on [$inst getName]"
        }
        set box [$iterm getBBox]
        set wire [[$iterm getNet] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr released
        }
    }
    set reach [$block getDbUnitsPerMicron]
    set x_low [expr {[$box xMin] - $reach}]
    set x_high [expr {[$box xMax] + $reach}]
    set y_low [expr {[$box yMin] - $reach}]
    set y_high [expr {[$box yMax] + $reach}]
    foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[[$other getMaster] isBlock] || [$other_box xMax] < $x_low || [$other_box xMin] > $x_high
            || [$other_box yMax] < $y_low || [$other_box yMin] > $y_high} {
            continue
        }
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr released
            }
        }
    }
    return $released
}

set_thread_count $::env(NUM_CORES)
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    if {$attempt > 4 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin_name]} {
        error $message
    }
    set split [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
        error "eco: no cell for $pin_name"
    }
    set released [release_around $block $inst [string range $pin_name [expr {$split + 1}] end]]
    puts "eco: no access at $pin_name, $released nets around it to route again"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
