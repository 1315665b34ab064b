# Hand-off views written from a level's final database (make views)
#
# VIEWS_STEP=netlist writes the netlist with supply pins for LVS and, for
# the top, its abstract LEF; VIEWS_STEP=sdc writes the constraints of one
# mode (SIGNOFF_MODE) as they resolve on the finished layout. VIEWS_ODB is
# the final database, VIEWS_OUT the level's views folder, which holds the
# sign-off SPEFs by then.

set level $::env(DESIGN_NAME)
set out $::env(VIEWS_OUT)
set step $::env(VIEWS_STEP)

proc views_fail {message} {
    puts stderr "views: $message"
    exit 1
}

# SIGNOFF_MODE is checked here too, since the SDC defaults to func.
if {$step eq "sdc"} {
    if {![info exists ::env(SIGNOFF_MODE)] || $::env(SIGNOFF_MODE) ni {func shift mbist}} {
        views_fail "SIGNOFF_MODE must be func, shift or mbist"
    }
    # The timing views' variant of the SDC leaves the drivers out; the
    # hand-off SDC is sign-off's own.
    unset -nocomplain ::env(PCU_TIMING_VIEW)
    source $::env(SCRIPTS_DIR)/util.tcl
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
}

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
    views_fail "$::env(VIEWS_ODB) holds [$block getName], not $level"
}

switch $step {
    netlist {
        # Every instance stays in, fill, taps and decaps too, as the GDS
        # has them.
        write_verilog -include_pwr_gnd $out/$level.pg.v

        # The lane's LEF in the views is the one in the top's database:
        # same outline and signal pins.
        if {[info exists ::env(VIEWS_LANE_LEF)]} {
            set file [open $::env(VIEWS_LANE_LEF)]
            set text [read $file]
            close $file
            set master [[ord::get_db] findMaster pcu_lane]
            if {$master eq "NULL"} {
                views_fail "the top's database has no pcu_lane master"
            }
            if {![regexp {\n\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $text -> width height]} {
                views_fail "no SIZE in $::env(VIEWS_LANE_LEF)"
            }
            set micron [$block getDbUnitsPerMicron]
            set db_width [expr {[$master getWidth] / double($micron)}]
            set db_height [expr {[$master getHeight] / double($micron)}]
            if {abs($width - $db_width) > 1e-3 || abs($height - $db_height) > 1e-3} {
                views_fail "$::env(VIEWS_LANE_LEF) is $width x $height um, the top's pcu_lane $db_width x $db_height um"
            }
            set lef_pins [lsort [lmap {match name} [regexp -all -inline -line {^\s*PIN\s+(\S+)} $text] {set name}]]
            set db_pins [lsort [lmap term [$master getMTerms] {$term getName}]]
            if {$lef_pins ne $db_pins} {
                views_fail "$::env(VIEWS_LANE_LEF) and the top's pcu_lane differ in their pins"
            }
            puts "views: lane LEF matches the top's pcu_lane ($width x $height um, [llength $db_pins] pins)"
        }
        if {[info exists ::env(VIEWS_WRITE_LEF)] && $::env(VIEWS_WRITE_LEF)} {
            write_abstract_lef -bloat_occupied_layers $out/$level.lef
        }
    }
    sdc {
        # Sign-off's parasitics, one SPEF for each corner, with its own
        # hierarchy divider, so that the mean clock arrival in the SDC is
        # sign-off's. Sign-off renames the tree builder's escaped slashes
        # (clkbuf_leaf_0_u_datapath\/clk_u2) to plain ones before it
        # extracts, and its SPEF names them so; the names here follow, in
        # this session only.
        foreach object [concat [$block getInsts] [$block getNets]] {
            if {[regsub -all {\\/} [$object getName] / plain]} {
                $object rename $plain
            }
        }
        set spefs {slow SS fast FF typical TT}
        foreach corner $::env(CORNERS) {
            set spef $out/${level}_[dict get $spefs $corner].spef
            sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
            read_spef -corner $corner $spef
            sta::set_path_divider /
        }

        # A driver without parasitics counts only where its net goes
        # nowhere (the tree's dummy loads, unread inputs).
        sta::redirect_string_begin
        report_parasitic_annotation -report_unannotated
        set report [sta::redirect_string_end]
        set missed {}
        foreach line [split $report "\n"] {
            if {![regexp {^\s+(\S+)} $line -> name]} {
                continue
            }
            set pin [get_pins -quiet $name]
            if {[llength $pin]} {
                set net [get_nets -quiet -of_objects $pin]
            } elseif {[llength [get_ports -quiet $name]]} {
                set net [get_nets -quiet $name]
            } else {
                lappend missed $name
                continue
            }
            if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
                lappend missed $name
            }
        }
        if {[regexp {Found ([0-9]+) partially unannotated} $report -> partial] && $partial > 0} {
            views_fail "$partial drivers partly without parasitics from the SPEFs"
        }
        if {[llength $missed]} {
            views_fail "[llength $missed] connected drivers without parasitics from the SPEFs, such as [lrange $missed 0 4]"
        }
        puts "views: parasitics on every connected driver ([regexp -all -line {^\s+\S} $report] unconnected left out)"

        # After the tree the SDC's budgets take a register near the mean
        # arrival as reference pin ('signoff help timing'), and every clock
        # is propagated.
        set ::clock_tree_built 1
        read_sdc $::env(SDC_FILE)
        set_propagated_clock [all_clocks]

        # How far each reference pin's clock arrival lies from the mean of
        # the registers, per corner
        set references {}
        foreach key [lsort [array names ::clock_arrival::chosen]] {
            regexp {^([^,]+),(.*)$} $key -> clock label
            lassign [::clock_arrival::measure $clock] name pins means
            set rising [::clock_arrival::at_vertex [lindex [$::clock_arrival::chosen($key) vertices] 0] rise 1]
            set offsets {}
            dict for {corner time} [dict get $rising $name] {
                lappend offsets "[format %+.1f [expr {($time - [dict get $means $corner]) * 1e12}]] ps at $corner"
            }
            lappend references "# $clock: $label, [join $offsets {, }] from the mean"
            puts "views: reference pin of $clock: $label, [join $offsets {, }] from the mean"
        }

        set mode $::env(SIGNOFF_MODE)
        set sdc $out/${level}_$mode.sdc
        write_sdc -no_timestamp $sdc.tmp
        set file [open $sdc.tmp]
        set text [read $file]
        close $file

        # With a library loaded for each corner, a derate on the bank
        # macros' cells is written once for each copy; one line is kept.
        set seen {}
        set lines {}
        foreach line [split $text "\n"] {
            if {[string match "set_timing_derate *" $line] && [string index $line end] ne "\\"} {
                if {[dict exists $seen $line]} {
                    continue
                }
                dict set seen $line 1
            }
            lappend lines $line
        }
        set text [join $lines "\n"]
        set file [open $sdc w]
        puts $file "# $level, mode $mode: [file tail $::env(SDC_FILE)] with SIGNOFF_MODE=$mode, as read on"
        puts $file "# [file tail $::env(VIEWS_ODB)] after the clock tree, with sign-off's parasitics at [join $::env(CORNERS) {, }]."
        puts $file "# Times in ps, capacitances in fF. Port budgets count from these registers' clock pins:"
        foreach line $references {
            puts $file $line
        }
        puts -nonewline $file $text
        close $file
        file delete $sdc.tmp
        foreach clock [all_clocks] {
            if {![$clock is_propagated]} {
                views_fail "[sta::get_name $clock] is not propagated in $sdc"
            }
        }
        puts "views: wrote $sdc"
    }
    default {
        views_fail "unknown VIEWS_STEP '$step'"
    }
}
