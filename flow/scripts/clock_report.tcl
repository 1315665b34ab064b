# Clock tree by branch and level: insertion, skew, slew and net span
#
# Run on a loaded design with propagated clocks and parasitics. The arrival
# at SS is the latest rise over the corners, and at FF the earliest. A branch
# is the first named trunk net (clk_*) that a sink hangs under, or the clock
# gate that drives it.

proc clock_report_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($micron)}]
}

proc clock_report_slew {iterm} {
    set pin [sta::find_pin [$iterm getName]]
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc clock_report_arrival {iterm side} {
    set pin [sta::find_pin [$iterm getName]]
    return [get_property $pin arrival_${side}_rise]
}

proc clock_report_add {table key column value} {
    upvar $table rows
    if {![dict exists $rows $key $column]} {
        dict set rows $key $column [list $value]
    } else {
        dict set rows $key $column [concat [dict get $rows $key $column] [list $value]]
    }
}

proc clock_report {} {
    set block [ord::get_db_block]
    set sinks {}
    set stages {}

    # Walk down from each clock port
    foreach port {clk ta_tck} {
        set queue [list [list [[$block findBTerm $port] getNet] $port 0]]
        while {[llength $queue]} {
            set queue [lassign $queue entry]
            lassign $entry net branch level
            if {[string match clk_* [$net getName]] && ![string match *_delay_* [$net getName]]} {
                set branch [$net getName]
                regsub {_(branch|trunk|repeated|column|split)(_.*)?$} $branch {} branch
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock] || [$master isSequential] && ![string match ICG* [$master getName]]} {
                    clock_report_add sinks $branch ss [clock_report_arrival $iterm max]
                    clock_report_add sinks $branch ff [clock_report_arrival $iterm min]
                    clock_report_add sinks $branch slew [clock_report_slew $iterm]
                    continue
                }
                set output [lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
                if {$output eq "" || [$output getNet] eq "NULL"} {
                    continue
                }
                set next_branch $branch
                if {[string match ICG* [$master getName]]} {
                    set next_branch [$inst getName]
                }
                set key [list $branch [expr {$level + 1}]]
                clock_report_add stages $key slew [clock_report_slew $iterm]
                clock_report_add stages $key span [clock_report_span [$output getNet]]
                clock_report_add stages $key fanout [expr {[llength [[$output getNet] getITerms]] - 1}]
                lappend queue [list [$output getNet] $next_branch [expr {$level + 1}]]
            }
        }
    }

    puts "clock_report: sinks by branch (ps)"
    puts [format "  %-44s %6s %8s %8s %8s %8s %8s %8s %8s" branch sinks ss_min ss_mean ss_max ss_skew ff_skew ff_mean slew_max]
    foreach branch [lsort [dict keys $sinks]] {
        set ss [dict get $sinks $branch ss]
        set ff [dict get $sinks $branch ff]
        set slew [dict get $sinks $branch slew]
        set ss_min [tcl::mathfunc::min {*}$ss]
        set ss_max [tcl::mathfunc::max {*}$ss]
        set ff_min [tcl::mathfunc::min {*}$ff]
        set ff_max [tcl::mathfunc::max {*}$ff]
        puts [format "  %-44s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $branch [llength $ss] \
            $ss_min [expr {[tcl::mathop::+ {*}$ss] / [llength $ss]}] $ss_max \
            [expr {$ss_max - $ss_min}] [expr {$ff_max - $ff_min}] \
            [expr {[tcl::mathop::+ {*}$ff] / [llength $ff]}] [tcl::mathfunc::max {*}$slew]]
    }

    puts "clock_report: tree cells by branch and level (slew at the cell input in ps, span of the net it drives in um)"
    puts [format "  %-44s %5s %6s %8s %8s %8s %8s" branch level cells slew_max span_max span_mean fanout_max]
    foreach key [lsort -dictionary [dict keys $stages]] {
        set slew [dict get $stages $key slew]
        set span [dict get $stages $key span]
        puts [format "  %-44s %5d %6d %8.1f %8.1f %8.1f %8d" {*}$key [llength $slew] \
            [tcl::mathfunc::max {*}$slew] [tcl::mathfunc::max {*}$span] \
            [expr {[tcl::mathop::+ {*}$span] / [llength $span]}] [tcl::mathfunc::max {*}[dict get $stages $key fanout]]]
    }
}

# Standalone, on a stage's database
if {[info exists ::env(CLOCK_REPORT_ODB)]} {
    source $::env(SCRIPTS_DIR)/load.tcl
    load_design $::env(CLOCK_REPORT_ODB) $::env(CLOCK_REPORT_SDC)
    if {[info exists ::env(CLOCK_REPORT_SPEF)]} {
        read_spef -corner slow $::env(CLOCK_REPORT_SPEF)/SS.spef
        read_spef -corner fast $::env(CLOCK_REPORT_SPEF)/FF.spef
    } elseif {[info exists ::env(CLOCK_REPORT_GLOBAL_ROUTE)]} {
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
    set_propagated_clock [all_clocks]
    clock_report
}
