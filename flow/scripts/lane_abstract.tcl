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
# globally routed one with its tree and wires estimated from the routing
# guides, the placed one with ideal clocks and estimated wires.
set stage $::env(ABSTRACT_STAGE)
switch $stage {
    final {
        read_db $::env(RESULTS_DIR)/6_final.odb
        set ::clock_tree_built 1
    }
    grt {
        read_db $::env(RESULTS_DIR)/5_1_grt.odb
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
    grt {
        set_propagated_clock [all_clocks]
        estimate_parasitics -global_routing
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
    set file [open $lef w]
    puts -nonewline $file $text
    close $file
}
