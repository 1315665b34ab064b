# Placed timing at the slow corner in one mode (SIGNOFF_MODE)

foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
    source $::env(LAYER_PARASITICS_FILE)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
}
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/place_timing_$::env(SIGNOFF_MODE).rpt
report_wns -digits 1 > $report
report_tns -digits 1 >> $report
report_check_types -violators -max_slew -max_capacitance -max_fanout >> $report
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $report

puts "place_timing $::env(SIGNOFF_MODE): wns [sta::format_time [sta::worst_slack_cmd max] 1] ps, tns [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
