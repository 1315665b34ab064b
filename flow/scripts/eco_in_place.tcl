# Vt swaps of the top's ECO, made on the routed top as it stands

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}

set file [open $::env(RESULTS_DIR)/6_eco_swaps.txt]
set swaps 0
while {[gets $file line] >= 0} {
    lassign $line name master
    replace_cell $name $master
    incr swaps
}
close $file

# A swap keeps every wire. A net that lost its wire would leave the top
# open, so it stops the step.
set still_routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr still_routed
    }
}
if {$still_routed != $routed} {
    error "eco_in_place: [expr {$routed - $still_routed}] nets lost their wires"
}
puts "eco_in_place: $swaps cells swapped, $routed routed nets kept"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
