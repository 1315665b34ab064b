# Lane abstract for the top, one corner (ABSTRACT_CORNER) per session

# With several corners loaded, write_timing_model gives the fast view the
# slow clock-to-output, which would hide hold misses at the top.
set corner $::env(ABSTRACT_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name pcu_lane_$corner $::env(RESULTS_DIR)/pcu_lane_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/pcu_lane.lef
}
