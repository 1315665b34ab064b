# Clock branch trees above the leaves, rebuilt as planned binary trees
#
# The builder's H-tree stops splitting a region once it holds 15 sinks or
# fewer, however wide the region is. Our registers stand in rows up to 500 um
# long and a few um tall, so the builder's last branch points drove up to 21
# leaf buffers spread over 180 to 270 um, whose inputs saw 300 to 450 ps of
# slew at SS. Here the builder's leaf buffers stay, and everything between a
# branch's head net and those leaves is replaced by a tree of our own. Its
# span is centred on the head's driver and cut in halves down to at most
# branch_leaf_span, with a buffer in every half. Every arm longer than
# branch_arm_span gets repeaters at equal steps, so the arms of one level
# are alike and the tree is balanced by construction.

set ::branch_leaf_span 50.0
set ::branch_arm_span 45.0
set ::branch_tap_gap 20.0
set ::branch_tap_fanout 12
set ::branch_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

proc branch_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc branch_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc branch_is_sink {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [$master isSequential] || [string match clkload* [$inst getName]]}]
}

# A leaf buffer drives sinks only.
proc branch_is_leaf {inst} {
    set output [branch_output $inst]
    if {$output eq "" || [$output getNet] eq "NULL"} {
        return 0
    }
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal] && ![branch_is_sink [$iterm getInst]]} {
            return 0
        }
    }
    return 1
}

proc branch_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
}

proc branch_buffer {name x y input} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    set inst [odb::dbInst_create $block $::branch_master $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    incr ::branch_buffers
    return $net
}

# Buffers from (x0, y0) to (x1, y1), the last at the far end
# The step count follows the run in x alone, which every arm of a level
# shares, so that no arm of a level gets a buffer more than its twin.
proc branch_arm {name input x0 y0 x1 y1} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set length [expr {abs($x1 - $x0) / double($micron)}]
    set steps [expr {max(1, int(ceil($length / $::branch_arm_span - 1e-6)))}]
    set net $input
    for {set step 1} {$step <= $steps} {incr step} {
        set x [expr {$x0 + ($x1 - $x0) * $step / double($steps)}]
        set y [expr {$y0 + ($y1 - $y0) * $step / double($steps)}]
        set net [branch_buffer ${name}_$step $x $y $net]
    }
    return $net
}

proc branch_median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Cuts run across x only, and every buffer above the taps stays on the
# head's row. Most leaves stand in the spine or the north margin, a few um
# tall, and the rest in the channels between lanes. Cuts across y, or
# buffers on the leaves' median row, put buffers over the lanes, which
# legalisation moved 20 to 40 um into the channels, and the arms zig-zagged
# between spine and channel.
# Last level
# Every region ends in taps, one for each group of leaves lying together
# in y and at most branch_leaf_span tall, and a group of more than
# branch_tap_fanout leaves is cut in x.
# Leaves in a channel or in the north margin, 40 to 80 um off the spine,
# then hang on a tap of their own and no longer slow the spine's leaves.
proc branch_taps {name net leaves} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set groups {}
    set group {}
    set last ""
    foreach leaf [lsort -real -index 2 $leaves] {
        set y [lindex $leaf 2]
        if {$last ne "" && (($y - $last) / double($micron) > $::branch_tap_gap
                            || ($y - $start) / double($micron) > $::branch_leaf_span)} {
            lappend groups $group
            set group {}
        }
        if {![llength $group]} {
            set start $y
        }
        lappend group $leaf
        set last $y
    }
    lappend groups $group
    set index 0
    foreach group $groups {
        set parts [list $group]
        if {[llength $group] > $::branch_tap_fanout} {
            set sorted [lsort -real -index 1 $group]
            set half [expr {[llength $sorted] / 2}]
            set parts [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
        }
        foreach part $parts {
            set x [branch_median [lmap leaf $part {lindex $leaf 1}]]
            set y [branch_median [lmap leaf $part {lindex $leaf 2}]]
            set tap [branch_buffer ${name}tap_$index $x $y $net]
            foreach leaf $part {
                [lindex $leaf 0] connect $tap
            }
            incr index
        }
    }
}

proc branch_build {name net leaves from_x from_y x0 x1} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    if {($x1 - $x0) / double($micron) <= $::branch_leaf_span} {
        branch_taps $name $net $leaves
        return
    }
    set middle [expr {($x0 + $x1) / 2.0}]
    foreach side {0 1} {
        set half [lmap leaf $leaves {
            expr {([lindex $leaf 1] < $middle) == ($side == 0) ? $leaf : [continue]}
        }]
        if {![llength $half]} {
            continue
        }
        set box [expr {$side == 0 ? [list $x0 $middle] : [list $middle $x1]}]
        set child_x [expr {[tcl::mathop::+ {*}$box] / 2.0}]
        set child_y $from_y
        set child_net [branch_arm ${name}$side $net $from_x $from_y $child_x $child_y]
        branch_build ${name}${side}_ $child_net $half $child_x $child_y {*}$box
    }
}

# Replaces the tree between the head net and its leaf buffers.
proc branch_rebuild {head_name} {
    set block [ord::get_db_block]
    set head [$block findNet $head_name]
    if {$head eq "NULL"} {
        error "clock_branch_tree: no net $head_name"
    }
    set driver ""
    foreach iterm [$head getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }

    # Leaves, and the builder's cells above them
    set leaves {}
    set upper {}
    set queue [list $head]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[branch_is_sink $inst] || [branch_is_leaf $inst]} {
                lappend leaves [list $iterm {*}[branch_point $iterm]]
            } elseif {[string match BUF* [[$inst getMaster] getName]]} {
                lappend upper $inst
                lappend queue [[branch_output $inst] getNet]
            } else {
                error "clock_branch_tree: [$inst getName] ([[$inst getMaster] getName]) under $head_name is neither a buffer nor a sink"
            }
        }
    }
    foreach leaf $leaves {
        [lindex $leaf 0] disconnect
    }
    foreach inst $upper {
        set net [[branch_output $inst] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }

    # Region centred on the driver
    # A port's tree starts with an arm from the port to its leaves' centre.
    set before $::branch_buffers
    set root $head
    if {$driver ne ""} {
        lassign [branch_point $driver] driver_x driver_y

        # A clock gate drives one buffer beside it, since the ICGx2 gave
        # 180 ps of slew on the first two arms.
        if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
            set root [branch_buffer ${head_name}_branch_head $driver_x $driver_y $head]
        }
    } else {
        set pin [lindex [[lindex [$head getBTerms] 0] getBPins] 0]
        set box [$pin getBBox]
        set xs [lmap leaf $leaves {lindex $leaf 1}]
        set ys [lmap leaf $leaves {lindex $leaf 2}]
        set driver_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
        set driver_y [branch_median $ys]
        set root [branch_arm ${head_name}_branch_root $head [$box xCenter] [$box yCenter] $driver_x $driver_y]
    }
    set reach_x [tcl::mathfunc::max {*}[lmap leaf $leaves {expr {abs([lindex $leaf 1] - $driver_x)}}]]
    branch_build ${head_name}_branch_ $root $leaves $driver_x $driver_y \
        [expr {$driver_x - $reach_x}] [expr {$driver_x + $reach_x + 1}]
    set micron [$block getDbUnitsPerMicron]
    puts [format "clock_branch_tree: %s, %d leaves over %.0f um, %d builder cells replaced by %d buffers" \
        $head_name [llength $leaves] [expr {2.0 * $reach_x / $micron}] \
        [llength $upper] [expr {$::branch_buffers - $before}]]
}

set ::branch_buffers 0
