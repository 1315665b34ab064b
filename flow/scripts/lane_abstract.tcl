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
# placed one with ideal clocks and estimated wires. CI's lane stops at its
# legalised global placement (global).
set stage $::env(ABSTRACT_STAGE)
switch $stage {
    final {
        read_db $::env(RESULTS_DIR)/6_final.odb
        set ::clock_tree_built 1
    }
    place {
        read_db $::env(RESULTS_DIR)/3_place.odb
    }
    global {
        read_db $::env(RESULTS_DIR)/3_3_place_gp_legal.odb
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
    place - global {
        estimate_parasitics -placement
    }
}

# Pin transitions
# The SDC sets no drivers for a view, since write_timing_model would count a
# driver's delay into every arc. The pins get the transitions that the
# routed top delivers to the lanes instead (ps): the clock's, and the
# fastest and the median data transition, for hold and setup.
set transitions {slow {32 13 29} typical {23 8 19} fast {19 6 14}}
lassign [dict get $transitions $corner] clock_transition fastest median
set_input_transition $clock_transition [get_ports clk]
set_input_transition -min $fastest [all_inputs -no_clocks]
set_input_transition -max $median [all_inputs -no_clocks]

set lib $out/pcu_lane_$corner.lib
write_timing_model -library_name pcu_lane_$corner $lib

# Setup and hold arcs
# write_timing_model leaves set_timing_derate out, and the top derates only
# the view's delay arcs, so these arcs lost the lane's own 5% (17 ps of hold
# at scan_in[1] at FF, against flat timing). Each is measured again here,
# derated and from the pin on, and replaces the view's. The top adds its own
# uncertainty. Pin properties keep stale arrivals until a slack is asked for.
set_clock_uncertainty 0 [get_clocks clk]
sta::worst_slack_cmd max
set period [get_property [get_clocks clk] period]
set arcs {}
foreach port [all_inputs -no_clocks] {
    set pin [sta::get_port_pin_error port $port]
    foreach edge {rise fall} {
        set hold [expr {[get_property $pin arrival_min_$edge] - [get_property $pin slack_min_$edge]}]
        set setup [expr {$period - [get_property $pin arrival_max_$edge] - [get_property $pin slack_max_$edge]}]
        dict set arcs [get_full_name $port] hold_rising $edge $hold
        dict set arcs [get_full_name $port] setup_rising $edge $setup
    }
}

# Early clock to output at FF
# A view has one delay for each output arc, and write_timing_model takes the
# late path. With the pins' capacitance ranges that is 11 to 16 ps longer at
# FF than the early path, which hid hold misses at the top's capture
# registers. The fast view serves hold, so its outputs get the early path.
# The difference is taken without derates, which the top applies itself.
if {$corner eq "fast"} {
    unset_timing_derate
    sta::worst_slack_cmd max
    foreach port [all_outputs] {
        set pin [sta::get_port_pin_error port $port]
        foreach edge {rise fall} {
            set early [expr {[get_property $pin arrival_min_$edge] - [get_property $pin arrival_max_$edge]}]
            dict set arcs [get_full_name $port] rising_edge $edge $early
            dict set arcs [get_full_name $port] falling_edge $edge $early
        }
    }
}

# Measured arcs into the view
set file [open $lib]
set lines [split [read $file] "\n"]
close $file
set pin ""
set type ""
set edge ""
set replaced 0
set text {}
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set type ""
    } elseif {[regexp {^\s*timing_type : (\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(?:cell_)?(rise|fall)(?:_constraint)?\(} $line -> edge]} {
    } elseif {[regexp {^\s*(?:rise|fall)_transition\(} $line]} {
        set edge ""
    } elseif {$edge ne "" && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail]} {
        if {$type in {hold_rising setup_rising}} {
            if {![dict exists $arcs $pin $type $edge] || abs([dict get $arcs $pin $type $edge]) > 1e6} {
                error "lane_abstract: no measured $type $edge arc for $pin"
            }
            set line "$head[format %.5f [dict get $arcs $pin $type $edge]]$tail"
            incr replaced
        } elseif {[dict exists $arcs $pin $type $edge]} {
            set early [dict get $arcs $pin $type $edge]
            set line "$head[join [lmap delay [split $values ,] {format %.5f [expr {$delay + $early}]}] ,]$tail"
            incr replaced
        }
    }
    lappend text $line
}
if {!$replaced} {
    error "lane_abstract: no setup or hold arc found in $lib"
}
set file [open $lib w]
puts -nonewline $file [join $text "\n"]
close $file
puts "lane_abstract: $replaced arc values measured again in $lib"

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
