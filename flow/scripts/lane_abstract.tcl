# Lane abstract for the top, one corner (ABSTRACT_CORNER) per session

# With several corners loaded, write_timing_model gives the fast view the
# slow clock-to-output, which would hide hold misses at the top.
set corner $::env(ABSTRACT_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}

# The routed lane is read with its clock tree and extracted parasitics,
# the placed one with ideal clocks and estimated wires.
set routed [expr {$::env(ABSTRACT_STAGE) eq "final"}]
if {$routed} {
    read_db $::env(RESULTS_DIR)/6_final.odb
    set ::clock_tree_built 1
} else {
    read_db $::env(RESULTS_DIR)/3_place.odb
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
    set_propagated_clock [all_clocks]
    read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name pcu_lane_$corner $::env(RESULTS_DIR)/pcu_lane_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/pcu_lane.lef
}
