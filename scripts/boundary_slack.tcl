# Slack at one side of the lane boundary per port group, one mode and one corner

proc bus_name {name} {
    regsub {\[\d+\]$} $name {} name
    return $name
}

# Design
foreach lib $::env(BOUNDARY_LIBS) {
    read_liberty $lib
}
set side $::env(BOUNDARY_SIDE)
read_verilog $::env(BOUNDARY_NETLIST)
if {$side eq "lane"} {
    link_design pcu_lane
} else {
    link_design pcu_top
}
read_spef $::env(BOUNDARY_SPEF)

# Drivers without parasitics
source [file join [file dirname [info script]] annotation.tcl]
lassign [unannotated_drivers] unannotated floating

# Constraints
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# in shift leaves every register behind a gate untimed and out of the mean
# clock arrival that the port budgets count from. The SDC's shift case on
# scan_en therefore goes to the scan flops' SE pins as it is set, before
# the mean is taken, and the gates' SE pins are timed from scan_en.
set scan_flops 0
if {$::env(SIGNOFF_MODE) eq "shift"} {
    set flop_pins {}
    foreach pin [get_pins -hierarchical */SE -filter "is_register_clock == 0"] {
        if {[string match "SDF*" [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend flop_pins $pin
        }
    }
    set scan_flops [llength $flop_pins]
    rename ::sta::set_case_analysis_cmd ::boundary_set_case
    proc ::sta::set_case_analysis_cmd {pin value} {
        if {[get_full_name $pin] eq "scan_en"} {
            foreach flop_pin $::flop_pins {
                ::boundary_set_case $flop_pin $value
            }
        } else {
            ::boundary_set_case $pin $value
        }
    }
}
set ::clock_tree_built 1
read_sdc $::env(BOUNDARY_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(BOUNDARY_WRITE_SDC)]} {
    write_sdc -no_timestamp $::env(BOUNDARY_WRITE_SDC)
}

# Boundary pins by group
# In the lane these are its own ports. In the top they are the pins of
# every lane instance, whose view holds the lane's measured setup and hold
# arcs, so a path ends at a lane input and starts at a lane output.
set pins {}
if {$side eq "lane"} {
    set lanes 0
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        dict lappend pins [bus_name [get_name $port]] $port
    }
} else {
    set instances [get_cells -filter "ref_name == pcu_lane" *]
    set lanes [llength $instances]
    if {!$lanes} {
        error "boundary_slack: the top holds no pcu_lane instance"
    }
    foreach pin [get_pins -of_objects $instances] {
        set name [bus_name [get_property $pin lib_pin_name]]
        if {$name ne "clk" && $name ni {VDD VSS}} {
            dict lappend pins $name $pin
        }
    }
}

# Results
set results [open $::env(BOUNDARY_RESULTS) w]
puts $results "lanes $lanes"
puts $results "unannotated [llength $unannotated] [lrange $unannotated 0 3]"
puts $results "scan_flops $scan_flops"
puts $results "reference [array names ::clock_arrival::chosen]"

# Mean clock arrival, midway between early and late, that the port budgets
# count from. Under sta it also holds the bank macros in the lane and the
# lane instances in the top, which sign-off's openroad leaves out. Both
# move it by less than 1 ps here.
foreach clock [get_clocks *] {
    puts $results "mean [get_name $clock] [format %.1f [mean_clock_arrival $clock]]"
}

# Worst path of each group
set delay [expr {$::env(BOUNDARY_CHECK) eq "setup" ? "max" : "min"}]
foreach group $::env(BOUNDARY_GROUPS) {
    lassign [split $group :] name direction
    if {![dict exists $pins $name]} {
        puts $results "group $name missing"
        continue
    }
    set members [dict get $pins $name]
    if {$direction eq "in"} {
        set where [expr {$side eq "lane" ? "-from" : "-to"}]
    } else {
        set where [expr {$side eq "lane" ? "-to" : "-through"}]
    }
    set paths [find_timing_paths -path_delay $delay $where $members -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        puts $results "group $name none [llength $members]"
        continue
    }
    set path [lindex $paths 0]
    set slack [format %.1f [get_property $path slack]]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $results "group $name $slack [llength $members] $start $end"
    puts "\n$name ($direction), worst $::env(BOUNDARY_CHECK) path"
    report_checks -path_delay $delay $where $members -group_path_count 1 -fields {slew cap} -digits 1
}
puts $results "done"
close $results
