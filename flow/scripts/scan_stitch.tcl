# Scan chains by location, sourced after global placement

# Every SDF flop of the level goes on one of 16 chains of equal length.
# The flops are cut into 16 stripes of equal count from west to east, and
# chain i takes stripe i. Inside a stripe the chain runs up the west half
# and back down the east half, row by row, so that it starts and ends at
# the south, where a lane has its pins. At the top, chain i runs from its
# port through chain i of every lane, and takes its stripe on the way where
# it passes the stripe's x.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains 16
set level [$block getName]

proc scan_centre {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Rows bottom to top, each row in the other direction from the last.
proc scan_serpentine {flops upward row_height} {
    set rows [dict create]
    foreach flop $flops {
        lassign $flop x y
        dict lappend rows [expr {$y / $row_height}] $flop
    }
    set order [lsort -integer [dict keys $rows]]
    if {!$upward} {
        set order [lreverse $order]
    }
    set path {}
    set east 1
    foreach row $order {
        set members [lsort -integer -index 0 [dict get $rows $row]]
        if {!$east} {
            set members [lreverse $members]
        }
        lappend path {*}$members
        set east [expr {!$east}]
    }
    return $path
}

# Ties of the synthesised netlist on scan ports and lane scan_in pins
proc scan_release_ties {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match TIE* [[$inst getMaster] getName]]} {
            $iterm disconnect
            odb::dbInst_destroy $inst
        }
    }
}

proc scan_output_net {block iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_net_[[$iterm getInst] getId]"]
        $iterm connect $net
    }
    return $net
}

# A hop longer than limit leaves its flop through a buffer of its own, so
# that the long wire loads neither the flop nor its functional fan-out.
proc scan_isolate {block master net driver x y limit} {
    if {$driver eq ""} {
        return $net
    }
    lassign [scan_centre $driver] from_x from_y
    if {abs($x - $from_x) + abs($y - $from_y) <= $limit} {
        return $net
    }
    set buffer [odb::dbInst_create $block $master "scan_buffer_[$driver getId]"]
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set output [odb::dbNet_create $block "scan_buffer_net_[$driver getId]"]
    [$buffer findITerm Y] connect $output
    return $output
}

# A port's hop at the top longer than span gets repeaters at equal steps,
# the first at its start. Unbuffered, the 340-um hop from the west port
# into chain 10 reached its flop with 570 ps of slew at SS.
proc scan_repeat {block master net from to span} {
    lassign $from from_x from_y
    lassign $to to_x to_y
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    if {$length <= $span} {
        return $net
    }
    set steps [expr {int(ceil(double($length) / $span))}]
    for {set step 0} {$step < $steps} {incr step} {
        set name "scan_repeater_[incr ::scan_repeaters]"
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation [expr {round($from_x + ($to_x - $from_x) * $step / double($steps))}] \
            [expr {round($from_y + ($to_y - $from_y) * $step / double($steps))}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block "${name}_net"]
        [$buffer findITerm Y] connect $net
    }
    return $net
}
set ::scan_repeaters 0

proc scan_json {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# Scan flops
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend flops [list {*}[scan_centre $inst] $inst]
    }
}
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]
if {$total < $chains} {
    error "scan_stitch: $total scan flops for $chains chains"
}

# Lanes along the spine
# North row west to east, then the south row back east to west, so the
# chains leave the west pins and return to them.
set lanes {}
if {$level eq "pcu_top"} {
    set die [$block getDieArea]
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    set north {}
    set south {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
            continue
        }
        lassign [scan_centre $inst] x y
        if {$y > $middle} {
            lappend north [list $x $index $inst]
        } else {
            lappend south [list $x $index $inst]
        }
    }
    set lanes [concat [lsort -integer -index 0 $north] [lreverse [lsort -integer -index 0 $south]]]
    if {[llength $lanes] == 0} {
        error "scan_stitch: no lanes in pcu_top"
    }
}

set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
if {$lockup_master eq "NULL"} {
    error "scan_stitch: no DLLx1_ASAP7_75t_L"
}
set row_levels [lsort -integer -unique [lmap row [$block getRows] {[$row getBBox] yMin}]]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set repeater_master [$db findMaster BUFx4f_ASAP7_75t_L]
set hop_limit [expr {10 * $dbu}]
set repeat_span [expr {60 * $dbu}]

# A chain must not end on the first stage of a synchroniser, whose
# output would then reach a port or a lane outside the synchroniser.
set synchroniser {(^|[./])u_(reset_)?sync\w*[./]stage1\y}

set base [expr {$total / $chains}]
set extra [expr {$total % $chains}]
set start 0
set records {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$base + ($chain < $extra)}]
    set stripe [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length

    # Order
    set half [expr {$length / 2}]
    set order [concat [scan_serpentine [lrange $stripe 0 [expr {$half - 1}]] 1 $row_height] \
                      [scan_serpentine [lrange $stripe $half end] 0 $row_height]]
    if {[regexp $synchroniser [[lindex $order end 2] getName]]} {
        set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }

    # Stitch
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan_stitch: no scan_in or scan_out for chain $chain"
    }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_net_$chain"]
        $scan_in connect $net
    }
    # Route through the level
    # At the top the stripe goes in among the north lanes by its x, so
    # that no chain crosses the die from its port to reach its stripe.
    set stops [lmap flop $order {list flop [lindex $flop 2]}]
    set at 0
    if {$level eq "pcu_top"} {
        set stripe_x [expr {([lindex $stripe 0 0] + [lindex $stripe end 0]) / 2}]
        set north_count [llength $north]
        foreach lane [lrange $lanes 0 [expr {$north_count - 1}]] {
            lassign [scan_centre [[lindex $lane 2] findITerm "scan_in\[$chain\]"]] pin_x
            if {$pin_x < $stripe_x} {
                incr at
            }
        }
        set lane_stops [lmap lane $lanes {list lane [lindex $lane 2] [lindex $lane 1]}]
        set stops [concat [lrange $lane_stops 0 [expr {$at - 1}]] $stops [lrange $lane_stops $at end]]
    }

    set position [scan_centre $scan_in]
    set driver ""
    set wire 0
    set visited {}
    foreach stop $stops {
        lassign $stop kind inst index
        if {$kind eq "flop"} {
            set input [$inst findITerm SI]
            $input disconnect
            lassign [scan_centre $inst] x y
        } else {
            set input [$inst findITerm "scan_in\[$chain\]"]
            set tied [$input getNet]
            if {$tied ne "NULL"} {
                scan_release_ties $tied
                $input disconnect
                if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
                    odb::dbNet_destroy $tied
                }
            }
            lassign [scan_centre $input] x y
        }
        set hop [scan_isolate $block $buffer_master $net $driver $x $y $hop_limit]
        if {$level eq "pcu_top" && $stop eq [lindex $stops 0]} {
            set hop [scan_repeat $block $repeater_master $hop $position [list $x $y] $repeat_span]
        }
        $input connect $hop
        incr wire [expr {abs($x - [lindex $position 0]) + abs($y - [lindex $position 1])}]
        if {$kind eq "flop"} {
            set position [list $x $y]
            set driver $inst
            set net [scan_output_net $block [$inst findITerm QN]]
        } else {
            set output [$inst findITerm "scan_out\[$chain\]"]
            set position [scan_centre $output]
            set driver ""
            set net [scan_output_net $block $output]
            lappend visited $index
        }
    }
    set first [lindex $order 0 2]
    set last [lindex $order end 2]

    set out_net [$scan_out getNet]
    scan_release_ties $out_net
    set lockup ""
    if {$level eq "pcu_lane"} {
        # Lockup latch
        # Each lane chain leaves through a latch open while the clock is
        # low, placed at its scan_out pin. The next flop, in the top or
        # another lane, then captures half a cycle after the last flop here
        # launches, whatever the skew between the two clock trees.
        set lockup "scan_lockup_$chain"
        set latch [odb::dbInst_create $block $lockup_master $lockup]
        [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]

        # The port was tied in synthesis, so port buffering passed it by.
        # The latch drives the port through a buffer of its own.
        set port_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
        set latch_net [odb::dbNet_create $block "scan_lockup_net_$chain"]
        [$latch findITerm Q] connect $latch_net
        [$port_buffer findITerm A] connect $latch_net
        [$port_buffer findITerm Y] connect $out_net

        set pin_x [lindex [scan_centre $scan_out] 0]
        set row_y [lindex $row_levels [expr {$chain % 2}]]
        set row ""
        foreach candidate [$block getRows] {
            set box [$candidate getBBox]
            if {[$box yMin] == $row_y && [$box xMin] <= $pin_x && $pin_x < [$box xMax]} {
                set row $candidate
            }
        }
        if {$row eq ""} {
            error "scan_stitch: no row under scan_out\[$chain\]"
        }
        set origin [$row getOrigin]
        set site [[$row getSite] getWidth]
        set x [expr {[lindex $origin 0] + (($pin_x - [$lockup_master getWidth] / 2 - [lindex $origin 0]) / $site) * $site}]
        $latch setOrient [$row getOrient]
        $latch setLocation $x [lindex $origin 1]
        $latch setPlacementStatus PLACED
        $port_buffer setOrient [$row getOrient]
        $port_buffer setLocation [expr {$x + [$lockup_master getWidth]}] [lindex $origin 1]
        $port_buffer setPlacementStatus PLACED
        lassign [scan_centre $latch] x y
        [$latch findITerm D] connect [scan_isolate $block $buffer_master $net $driver $x $y $hop_limit]
        incr wire [expr {abs($x - [lindex $position 0]) + abs($y - [lindex $position 1])}]
        set position [list $x $y]
    } else {
        # The last lane's scan_out takes the port's own net.
        set lane_out [[lindex $lanes end 2] findITerm "scan_out\[$chain\]"]
        set dangling [$lane_out getNet]
        $lane_out disconnect
        if {[llength [$dangling getITerms]] == 0 && [llength [$dangling getBTerms]] == 0} {
            odb::dbNet_destroy $dangling
        }
        $lane_out connect $out_net

        # The hop to the port gets its repeaters too, the last of them
        # driving the port's net.
        set repeated [scan_repeat $block $repeater_master $out_net $position [scan_centre $scan_out] $repeat_span]
        if {$repeated ne $out_net} {
            set repeater [[lindex [$repeated getITerms] 0] getInst]
            $lane_out disconnect
            [$repeater findITerm Y] disconnect
            odb::dbNet_destroy $repeated
            set inner [odb::dbNet_create $block "scan_out_net_$chain"]
            $lane_out connect $inner
            foreach iterm [$out_net getITerms] {
                if {[$iterm isInputSignal] && [string match scan_repeater_* [[$iterm getInst] getName]]} {
                    $iterm disconnect
                    $iterm connect $inner
                }
            }
            [$repeater findITerm Y] connect $out_net
        }
    }
    lassign [scan_centre $scan_out] x y
    incr wire [expr {abs($x - [lindex $position 0]) + abs($y - [lindex $position 1])}]

    lappend records [list $chain $length [$first getName] [$last getName] $lockup $visited [expr {double($wire) / $dbu}] $at]
}

global_connect

# Chain map
set lines {}
foreach record $records {
    lassign $record chain length first last lockup visited wire at
    set fields [list "\"chain\": $chain" "\"scan_in\": [scan_json scan_in\[$chain\]]" \
                    "\"scan_out\": [scan_json scan_out\[$chain\]]" "\"flops\": $length" \
                    "\"first\": [scan_json $first]" "\"last\": [scan_json $last]" \
                    "\"wire_um\": [format %.1f $wire]"]
    if {$lockup ne ""} {
        lappend fields "\"lockup\": [scan_json $lockup]"
    }
    if {$level eq "pcu_top"} {
        lappend fields "\"lanes\": \[[join $visited {, }]\]" "\"own_after\": $at"
    }
    lappend lines "    {[join $fields {, }]}"
}
set map [open $::env(RESULTS_DIR)/scan_chains.json w]
set lane_order [join [lmap lane $lanes {lindex $lane 1}] {, }]
puts $map "{\"level\": \"$level\", \"scan_flops\": $total, \"lane_order\": \[$lane_order\], \"chains\": \["
puts $map [join $lines ",\n"]
puts $map "\]}"
close $map

set lengths [lmap record $records {lindex $record 1}]
set buffers [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] scan_buffer_*]]
puts "scan_stitch: $total flops in $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $buffers hops buffered"
if {$lanes ne {}} {
    puts "scan_stitch: lanes in chain order $lane_order"
}
