# Power of the top with every lane copy as its netlist over one SAIF window

foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_verilog $::env(POWER_LANE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design pcu_top

set lanes [get_cells -filter "ref_name == pcu_lane" *]
if {![llength $lanes]} {
    error "idle_power: the top holds no pcu_lane instance"
}
read_spef $::env(POWER_TOP_SPEF)
foreach lane $lanes {
    read_spef -path [string map {[ \\[ ] \\]} [get_full_name $lane]] $::env(POWER_LANE_SPEF)
}

if {$::env(POWER_CLOCKS) eq "propagated"} {
    set ::clock_tree_built 1
}
read_sdc $::env(POWER_SDC)
if {$::env(POWER_CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
}

# Activity
read_saif -scope pcu_tb/dut $::env(POWER_SAIF)
sta::with_output_to_variable annotation {
    report_activity_annotation
}
puts $annotation
if {![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
    error "idle_power: no counts in report_activity_annotation"
}

# Power
report_power -digits 5
sta::with_output_to_variable table {
    report_power -digits 8
}
set found {}
foreach line [split $table "\n"] {
    if {[regexp {^(Total|Macro|Pad)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group watts]} {
        dict set found [string tolower $group] $watts
    }
}
if {[dict size $found] != 3} {
    error "idle_power: unreadable report_power"
}

set results [open $::env(POWER_RESULTS) w]
dict for {group watts} $found {
    puts $results "$group $watts"
}
puts $results "annotated $annotated"
puts $results "pins [expr {$annotated + $unannotated}]"
puts $results "done"
close $results
