# Clock leaf nets cut to a width, after the tree builder

proc leaf_mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# In the top's spine and along its north edge the registers stand in long
# thin rows, and the builder's tree, which alternates its cuts between x
# and y, left leaf nets that spread their registers over up to 250 um,
# whose slew at the far registers reached 240 ps. In the lane one register
# hung 95 um from its leaf. Every leaf net is cut along its
# longer side into groups no wider than split_span, and each group but the
# first gets a copy of the leaf buffer at its centre, fed from the buffer's
# own input, so that every register keeps its tree depth. Nets above the
# leaves are left as they are, because copies there multiply the load on
# the level above.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set split_span [expr {50 * $micron}]
set splits 0
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength $loads] < 2} {
        continue
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match clk_* [$inst getName]]} {
        continue
    }
    set leaf 1
    foreach iterm $loads {
        set load [$iterm getInst]
        if {![[$load getMaster] isSequential] && ![string match clkload* [$load getName]]} {
            set leaf 0
        }
    }
    if {!$leaf} {
        continue
    }
    set points [lmap iterm $loads {lrange [$iterm getAvgXY] 1 2}]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    lappend leaves [list $net $driver $loads $points [expr {$width >= $height ? 0 : 1}] [expr {$width + $height}]]
}
foreach entry $leaves {
    lassign $entry net driver loads points axis span
    set order [lsort -integer -indices [lmap point $points {lindex $point $axis}]]

    # groups no wider than split_span along the cut, in order
    set groups {}
    set group {}
    set start 0
    foreach index $order {
        set at [lindex $points $index $axis]
        if {[llength $group] && $at - $start > $split_span} {
            lappend groups $group
            set group {}
        }
        if {![llength $group]} {
            set start $at
        }
        lappend group $index
    }
    lappend groups $group

    set inst [$driver getInst]
    set input [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
    foreach members [lrange $groups 1 end] {
        # A Verilog module holds nets and cells in one name space.
        set name "[$inst getName]_split_$splits"
        set split_net [odb::dbNet_create $block ${name}_net]
        $split_net setSigType CLOCK
        set copy [odb::dbInst_create $block [$inst getMaster] $name]
        set x [expr {round([leaf_mean [lmap index $members {lindex $points $index 0}]])}]
        set y [expr {round([leaf_mean [lmap index $members {lindex $points $index 1}]])}]
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        [$copy findITerm A] connect $input
        [$copy findITerm Y] connect $split_net
        foreach index $members {
            set iterm [lindex $loads $index]
            $iterm disconnect
            $iterm connect $split_net
        }
        incr splits
    }

    # The driver moves to the centre of the group that it keeps, since the
    # builder left some leaf buffers 60 um off their registers' centre.
    set kept [lindex $groups 0]
    $inst setLocation [expr {round([leaf_mean [lmap index $kept {lindex $points $index 0}]])}] \
        [expr {round([leaf_mean [lmap index $kept {lindex $points $index 1}]])}]
}
puts "clock_leaf_split: $splits leaf buffer copies for leaf nets wider than [expr {$split_span / $micron}] um"
detailed_placement
