# Functional paths at the lane's bank macros, one corner and one check

# Clock arrival at a register clock pin, in ps: the latest with max, the
# earliest with min, as the check derates it.
proc clock_arrival {pin side} {
    set found {}
    foreach vertex [$pin vertices] {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[string match "*(clock prop)*" [$path tag]]} {
                lappend found [$path arrival]
            }
        }
        $paths finish
    }
    if {![llength $found]} {
        error "sram_paths: no propagated clock at [get_full_name $pin]"
    }
    return [expr {[tcl::mathfunc::$side {*}$found] * 1e12}]
}

# One record per path: slack, startpoint, endpoint, launch clock pin, launch
# and capture clock arrival, and the delay from the launch clock to the
# startpoint (the clock to output of a macro or register).
proc records {paths side} {
    set found {}
    foreach end $paths {
        set path [$end path]
        set launch ""
        foreach pin [$path pins] {
            if {[get_property $pin is_register_clock]} {
                set launch $pin
                break
            }
        }
        if {$launch eq ""} {
            error "sram_paths: no launch clock pin on the path to [get_full_name [get_property $end endpoint]]"
        }
        set launch_clock [clock_arrival $launch $side]
        set output [expr {[[$path start_path] arrival] * 1e12 - $launch_clock}]
        lappend found [list [get_property $end slack] \
            [get_full_name [get_property $end startpoint]] \
            [get_full_name [get_property $end endpoint]] \
            [get_full_name $launch] \
            [format %.1f $launch_clock] \
            [format %.1f [expr {[$end target_clk_delay] * 1e12}]] \
            [format %.1f $output]]
    }
    return [lsort -real -index 0 $found]
}

proc report_to {file script} {
    sta::redirect_file_begin $file
    set failed [catch {uplevel 1 $script} message]
    sta::redirect_file_end
    if {$failed} {
        error $message
    }
}

set corner $::env(SRAM_CORNER)
set side $::env(SRAM_DELAY)
set check [expr {$side eq "max" ? "setup" : "hold"}]
set out $::env(SRAM_OUT)

# Design
foreach lib $::env(SRAM_LIBS) {
    read_liberty $lib
}
read_verilog $::env(SRAM_NETLIST)
link_design pcu_lane

# Bank macros
# They are looked for before the constraints, which would stop on a lane
# without macros with an error of their own.
set macros [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
if {![llength $macros]} {
    error "sram_paths: the lane holds no fakeram macro"
}

# Parasitics
read_spef $::env(SRAM_SPEF)

# Drivers without parasitics
source [file join [file dirname [info script]] annotation.tcl]
lassign [unannotated_drivers] unannotated floating

# Constraints
set ::clock_tree_built 1
read_sdc $::env(SRAM_SDC)
set_propagated_clock [all_clocks]

set registers [all_registers -data_pins]
set launchers [all_registers -clock_pins]
set results [open $::env(SRAM_RESULTS) w]
puts $results "corner $corner"
puts $results "check $check"
puts $results "unannotated [llength $unannotated]"
puts $results "floating [llength $floating]"

# Groups by macro
# Read: from the macro clock through rd_out into a register. Write: from a
# register into a macro input other than the clock. Every endpoint keeps
# its worst path.
set clocks {}
set outputs {}
set inputs {}
set read_records {}
set write_records {}
foreach macro $macros {
    set name [get_full_name $macro]
    set clock [get_pins -of_objects $macro -filter "is_register_clock == 1"]
    set macro_outputs [get_pins -of_objects $macro -filter "direction == output"]
    set macro_inputs [get_pins -of_objects $macro -filter "direction == input && is_register_clock == 0"]
    puts $results "macro $name [get_property $macro ref_name] [llength $clock] [llength $macro_outputs] [llength $macro_inputs]"
    if {[llength $clock] != 1 || ![llength $macro_outputs] || ![llength $macro_inputs]} {
        continue
    }
    lappend clocks {*}$clock
    lappend outputs {*}$macro_outputs
    lappend inputs {*}$macro_inputs

    set read [records [find_timing_paths -path_delay $side -from $clock -through $macro_outputs -to $registers \
        -group_path_count 100000 -endpoint_path_count 1] $side]
    set used {}
    foreach record $read {
        dict set used [lindex $record 1] 1
    }
    puts $results "read $name [llength $read] [dict size $used] [join [lindex $read 0]]"
    lappend read_records {*}$read

    set write [records [find_timing_paths -path_delay $side -from $launchers -to $macro_inputs \
        -group_path_count 100000 -endpoint_path_count 1] $side]
    puts $results "write $name [llength $write] [join [lindex $write 0]]"
    lappend write_records {*}$write
}
if {![llength $clocks]} {
    error "sram_paths: no macro has one clock pin, outputs and inputs"
}

# Whole groups
set read_group [find_timing_paths -path_delay $side -from $clocks -through $outputs -to $registers \
    -group_path_count 100000 -endpoint_path_count 1]
set write_group [find_timing_paths -path_delay $side -from $launchers -to $inputs \
    -group_path_count 100000 -endpoint_path_count 1]
puts $results "group read [llength $read_group]"
puts $results "group write [llength $write_group]"

# Startpoints of the write group, by register name without its bit
set stems {}
foreach record $write_records {
    set start [lindex $record 3]
    regsub {/[^/]+$} $start {} register
    regsub {(\[\d+\])+(\$_\w+)?$} $register {} stem
    dict lappend stems $stem $register
}
dict for {stem registers_of_stem} $stems {
    puts $results "start $stem [llength [lsort -unique $registers_of_stem]] [llength $registers_of_stem]"
}

# Clock arrivals on every path: the macro launches the read and captures the write
foreach record $read_records {
    lassign $record slack start end launch launch_clock capture_clock
    puts $results "clock read $launch_clock $capture_clock"
}
foreach record $write_records {
    lassign $record slack start end launch launch_clock capture_clock
    puts $results "clock write $capture_clock $launch_clock"
}

# Reports
set from_macros [list -from $clocks -through $outputs -to $registers]
set to_macros [list -from $launchers -to $inputs]
foreach {group arguments} [list read $from_macros write $to_macros] {
    set file [file join $out "${corner}_${group}_${check}"]
    report_to $file.rpt {
        report_checks -path_delay $side {*}$arguments -group_path_count 1 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1
        report_checks -path_delay $side {*}$arguments -group_path_count 100000 -endpoint_path_count 1 \
            -format end -digits 1
    }
    report_to ${file}_worst.rpt {
        report_checks -path_delay $side {*}$arguments -group_path_count 1 -digits 1
    }
}
puts $results "done"
close $results
