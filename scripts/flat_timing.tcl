# Flat timing of the top with every lane copy as its netlist, one mode and one corner

# Internal times are in seconds, and a check without paths reads as INF.
proc in_ps {value} {
    if {abs($value) > 1e-3} {
        return none
    }
    return [sta::format_time $value 1]
}

# Path properties are in the session's unit, ps.
proc worst {paths} {
    if {![llength $paths]} {
        return none
    }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

# Design
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design pcu_top

set lanes [get_cells -filter "ref_name == pcu_lane" *]
if {![llength $lanes]} {
    error "flat_timing: the top holds no pcu_lane instance"
}

# Parasitics
# Every copy reads the one lane SPEF under its own instance path.
read_spef $::env(FLAT_TOP_SPEF)
foreach lane $lanes {
    read_spef -path [string map {[ \\[ ] \\]} [get_full_name $lane]] $::env(FLAT_LANE_SPEF)
}

# Drivers without parasitics
source [file join [file dirname [info script]] annotation.tcl]
lassign [unannotated_drivers] unannotated floating

# Shift case
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# leaves every register behind a gate untimed in shift, and out of the mean
# that the port budgets count from. The shift case is therefore moved from
# scan_en to the scan flops' SE pins before the mean is taken, and the
# gates' SE pins are timed from scan_en.
set scan_flops 0
proc move_shift_case {} {
    if {$::scan_flops} {
        return
    }
    unset_case_analysis [get_ports scan_en]
    foreach pin [get_pins -hierarchical */SE -filter "is_register_clock == 0"] {
        if {[string match "SDF*" [get_property [get_cells -of_objects $pin] ref_name]]} {
            set_case_analysis 1 $pin
            incr ::scan_flops
        }
    }
}

# Port reference
# The flat design also holds the lanes' own registers, which sit a lane
# tree later than the top's, so their mean would move every port budget
# later. Ports count from the top's registers, as in the top's sign-off and
# the integration notes; the SDC copy calls this in place of at_mean_arrival.
proc top_mean_arrival {clock} {
    if {$::env(SIGNOFF_MODE) eq "shift"} {
        move_shift_case
    }
    lassign [::clock_arrival::measure $clock] name pins whole
    if {![dict size $whole]} {
        lappend ::references "$name ideal"
        return [list -clock $name]
    }
    set prefixes {}
    foreach lane $::lanes {
        lappend prefixes "[get_full_name $lane]/"
    }

    set kept {}
    dict for {pin corners} $pins {
        set full [sta::get_full_name $pin]
        set inside 0
        foreach prefix $prefixes {
            if {[string first $prefix $full] == 0} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            dict set kept $pin $corners
        }
    }
    if {![dict size $kept]} {
        error "flat_timing: $name reaches no register outside the lanes"
    }

    set times {}
    dict for {pin corners} $kept {
        dict for {corner time} $corners {
            dict lappend times $corner $time
        }
    }
    set means [dict map {corner values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]

    # Nearest rising register, as at_mean_arrival ranks them
    set ranked {}
    dict for {pin corners} $kept {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $name]} {
            continue
        }
        set off 0
        dict for {corner time} [dict get $rising $name] {
            set off [expr {max($off, abs($time - [dict get $means $corner]))}]
        }
        lappend ranked [list $off [sta::get_full_name $pin] $pin]
    }
    if {![llength $ranked]} {
        error "flat_timing: $name reaches every top register inverted"
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin

    dict for {corner mean} $means {
        puts [format "flat_timing: %s ports count from %s; top registers %d of %d, mean %.1f ps, whole design %.1f ps (%s)" \
            $name $label [dict size $kept] [dict size $pins] [expr {$mean * 1e12}] [expr {[dict get $whole $corner] * 1e12}] $corner]
    }
    lappend ::references "$name $label"
    return [list -clock $name -reference_pin $pin]
}
set references {}

# Constraints
if {$::env(FLAT_CLOCKS) eq "propagated"} {
    set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {$::env(FLAT_CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
}

# The bank macros have only a typical view, so they get 10%, as in the
# lane's own constraints.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x*]

if {$::env(SIGNOFF_MODE) eq "shift"} {
    move_shift_case
}

# Slack
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1

set setup_wns [in_ps [sta::worst_slack_cmd max]]
set setup_tns [sta::format_time [sta::total_negative_slack_cmd max] 1]
set hold_wns [in_ps [sta::worst_slack_cmd min]]
set hold_tns [sta::format_time [sta::total_negative_slack_cmd min] 1]

# Lane boundary
set boundary {}
foreach pin [get_pins -of_objects $lanes] {
    if {![string match */clk [get_full_name $pin]]} {
        lappend boundary $pin
    }
}
puts "\nWorst paths across the lane boundary, setup"
report_checks -path_delay max -through $boundary -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -through $boundary -group_path_count 1 -digits 1
puts "\nWorst paths across the lane boundary, hold"
report_checks -path_delay min -through $boundary -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -through $boundary -group_path_count 1 -digits 1
set crossing_setup [worst [find_timing_paths -path_delay max -through $boundary -group_path_count 1 -sort_by_slack]]
set crossing_hold [worst [find_timing_paths -path_delay min -through $boundary -group_path_count 1 -sort_by_slack]]

# Lane entry gates
set enables {}
foreach lane $lanes {
    set pin [get_pins -quiet "[get_full_name $lane]/u_entry_gate.u_icg/ENA"]
    if {![llength $pin]} {
        error "flat_timing: [get_full_name $lane] has no entry gate u_entry_gate.u_icg"
    }
    lappend enables $pin
}
puts "\nLane entry gates, enable paths"
report_checks -path_delay max -to $enables -group_path_count [llength $enables] -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -to $enables -group_path_count 1 -digits 1
report_checks -path_delay min -to $enables -group_path_count [llength $enables] -endpoint_path_count 1 -format end -digits 1
set gate_setup [worst [find_timing_paths -path_delay max -to $enables -group_path_count 1 -sort_by_slack]]
set gate_hold [worst [find_timing_paths -path_delay min -to $enables -group_path_count 1 -sort_by_slack]]

# Collar select
# mbist leaves the lanes' collar select registers free, so the paths that
# they launch into the collars and the read-side capture are timed there.
set select_setup none
set select_hold none
if {$::env(SIGNOFF_MODE) eq "mbist"} {
    set selects {}
    foreach cell [all_registers -cells] {
        if {[string match "*/u_mbist.collar_select*" [get_full_name $cell]]} {
            lappend selects $cell
        }
    }
    if {[llength $selects] < [llength $lanes]} {
        error "flat_timing: [llength $selects] collar select registers for [llength $lanes] lanes"
    }
    puts "\nCollar select registers, paths that they launch"
    report_checks -path_delay max -from $selects -group_path_count 1 -digits 1
    report_checks -path_delay min -from $selects -group_path_count 1 -digits 1
    set select_setup [worst [find_timing_paths -path_delay max -from $selects -group_path_count 1 -sort_by_slack]]
    set select_hold [worst [find_timing_paths -path_delay min -from $selects -group_path_count 1 -sort_by_slack]]
}

# Results
set results [open $::env(FLAT_RESULTS) w]
puts $results "lanes [llength $lanes]"
puts $results "unannotated [llength $unannotated]"
puts $results "floating [llength $floating] [lrange $floating 0 3]"
puts $results "scan_flops $scan_flops"
puts $results "references [llength $references]"
puts $results "setup_wns $setup_wns"
puts $results "setup_tns $setup_tns"
puts $results "hold_wns $hold_wns"
puts $results "hold_tns $hold_tns"
puts $results "crossing_setup $crossing_setup"
puts $results "crossing_hold $crossing_hold"
puts $results "gate_setup $gate_setup"
puts $results "gate_hold $gate_hold"
puts $results "select_setup $select_setup"
puts $results "select_hold $select_hold"
puts $results "done"
close $results
