# Lane abstract for the top, one corner (ABSTRACT_CORNER) per session

# With several corners loaded, write_timing_model gives the fast view the
# slow clock-to-output, which would hide hold misses at the top.
set corner $::env(ABSTRACT_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}

# The views go to the lane's results unless ABSTRACT_DIR names a folder.
set out $::env(RESULTS_DIR)
if {[info exists ::env(ABSTRACT_DIR)] && $::env(ABSTRACT_DIR) ne ""} {
    set out $::env(ABSTRACT_DIR)
    file mkdir $out
}

# The routed lane is read with its clock tree and extracted parasitics, the
# placed one with ideal clocks and estimated wires.
set stage $::env(ABSTRACT_STAGE)
switch $stage {
    final {
        read_db $::env(RESULTS_DIR)/6_final.odb
        set ::clock_tree_built 1
    }
    place {
        read_db $::env(RESULTS_DIR)/3_place.odb
    }
    default {
        error "lane_abstract: unknown ABSTRACT_STAGE $stage"
    }
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
switch $stage {
    final {
        set_propagated_clock [all_clocks]
        read_spef $::env(RESULTS_DIR)/6_final.spef
    }
    place {
        estimate_parasitics -placement
    }
}

write_timing_model -library_name pcu_lane_$corner $out/pcu_lane_$corner.lib
if {$corner eq "slow"} {
    # Obstructions
    # M1 to M5 are covered whole. M6 is left out of the LEF: the global
    # router takes away the M7 capacity above a block's M6 obstruction, and
    # the top's stream, clock and records then cannot cross a lane. The top
    # covers M6 over each lane with a routing blockage of its own
    # (top_floorplan.py).
    set lef $out/pcu_lane.lef
    write_abstract_lef -bloat_occupied_layers $lef
    set file [open $lef]
    set text [read $file]
    close $file
    set count [regsub -all {\n    LAYER M6 ;\n(     RECT [^\n]*\n)+} $text "\n" text]
    if {$count != 1} {
        error "lane_abstract: expected one M6 obstruction in $lef, found $count"
    }

    # The bloated obstructions end where the stage's shapes end, which moved
    # by 1.07 um between the globally routed and the finished lane, so the
    # top's database held another LEF than the one it was finished with.
    # Every obstruction therefore spans the lane's full height.
    if {![regexp {\n  SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height]} {
        error "lane_abstract: no SIZE in $lef"
    }
    set start [string first "\n  OBS\n" $text]
    set end [string first "\n  END\n" $text $start]
    if {$start < 0 || $end < 0} {
        error "lane_abstract: no OBS section in $lef"
    }
    set rects 0
    set lines {}
    foreach line [split [string range $text $start $end] "\n"] {
        if {[regexp {^(\s+RECT\s+)([0-9.]+) [0-9.]+ ([0-9.]+) [0-9.]+ ;$} $line -> lead x_low x_high]} {
            set line "${lead}$x_low 0 $x_high $height ;"
            incr rects
        }
        lappend lines $line
    }
    if {!$rects} {
        error "lane_abstract: no obstruction in $lef"
    }
    set text "[string range $text 0 [expr {$start - 1}]][join $lines "\n"][string range $text [expr {$end + 1}] end]"
    set file [open $lef w]
    puts -nonewline $file $text
    close $file
}
