# Top clock trunk, before the tree is built

# The root buffer stands at the spine centre. One branch (clk_lanes) runs
# along the spine to a buffer under each column of lanes, which clocks the
# north and the south lane there. The other (clk_top) carries the top's
# own registers, whose tree the builder makes, and the two clock gates.
# Both branches start with a head buffer, so that the tree can later be
# balanced by delay in front of either head.
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

set root_master [$db findMaster BUFx16f_ASAP7_75t_L]
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_L]
set column_master [$db findMaster BUFx6f_ASAP7_75t_L]

proc trunk_net {block name} {
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}

proc trunk_buffer {block master name x y input output} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
}

set clk_net [[$block findBTerm clk] getNet]

# Lanes by column
set north_edge {}
set south_edge {}
set columns {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne $clk_net} {
        error "top_cts_pre: [$inst getName]/clk is not on the clk net"
    }
    lassign [$pin getAvgXY] found pin_x pin_y
    dict lappend columns $pin_x $pin
    if {[$inst getOrient] eq "R0"} {
        lappend north_edge [[$inst getBBox] yMin]
    } else {
        lappend south_edge [[$inst getBBox] yMax]
    }
}
if {[dict size $columns] * 2 != [llength $north_edge] + [llength $south_edge]} {
    error "top_cts_pre: lane clock pins do not pair up in columns ([dict keys $columns])"
}
set spine_y [expr {([tcl::mathfunc::min {*}$north_edge] + [tcl::mathfunc::max {*}$south_edge]) / 2}]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]

# Port buffer
# The clk pin is on the north edge, 170 um from the spine centre over
# lane 1, and the pin's own driver gave 140 ps of slew at the root. A
# buffer in the margin under the pin drives that run.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_net [trunk_net $block clk_port]
trunk_buffer $block $root_master clk_port_buffer [$pin_box xCenter] [expr {[$pin_box yMin] - 2.0 * $micron}] $clk_net $port_net

# Root and heads
set root_net [trunk_net $block clk_root]
set lanes_net [trunk_net $block clk_lanes]
set top_net [trunk_net $block clk_top]
trunk_buffer $block $root_master clk_root_buffer $centre_x $spine_y $port_net $root_net
trunk_buffer $block $trunk_master clk_lanes_head $centre_x [expr {$spine_y + 1.08 * $micron}] $root_net $lanes_net
trunk_buffer $block $trunk_master clk_top_head $centre_x [expr {$spine_y - 1.08 * $micron}] $root_net $top_net

# Lane columns
# A column more than 60 um from the centre gets a repeater halfway, which
# keeps the clock slew at its lanes' pins low on the resistive spine.
set index 0
foreach pin_x [lsort -integer [dict keys $columns]] {
    set input $lanes_net
    if {abs($pin_x - $centre_x) > 60 * $micron} {
        set input [trunk_net $block clk_lanes_repeated_$index]
        trunk_buffer $block $trunk_master clk_lanes_repeater_$index [expr {($pin_x + $centre_x) / 2}] $spine_y $lanes_net $input
    }
    set column_net [trunk_net $block clk_lanes_column_$index]
    trunk_buffer $block $column_master clk_lanes_column_$index $pin_x $spine_y $input $column_net
    foreach pin [dict get $columns $pin_x] {
        $pin disconnect
        $pin connect $column_net
    }
    incr index
}

# Port registers
# The capture and CRC syndrome registers stand in the margin above the north
# lanes, 170 um from the spine. They get a branch of their own, a head in
# the spine and a tap in the margin, so that the builder balances them
# among themselves and the delay after the tree can set their mean on the
# other registers'. Their inputs' hold is timed from that mean. The head
# hangs on the root, ahead of the delay that matches the top to the lanes,
# so that the branch can be set a little before the mean.
set north_top [tcl::mathfunc::max {*}[lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] && [$inst getOrient] eq "R0" ? [[$inst getBBox] yMax] : [continue]}
}]]
# The spine centre lies over lane 1, so the two repeaters land at the
# spine's and the margin's edges, with 160 um of M7 over the lane between
# them. Unrepeated, its delay was mostly wire delay, which hardly shrinks
# at FF, so a branch balanced at SS reached the port registers 63 ps late
# at FF.
set ports_net [trunk_net $block clk_ports]
set ports_head_net [trunk_net $block clk_ports_trunk]
trunk_buffer $block $trunk_master clk_ports_head $centre_x [expr {$spine_y + 2.16 * $micron}] $root_net $ports_head_net
set ports_input $ports_head_net
foreach step {1 2} {
    set repeated_net [trunk_net $block clk_ports_trunk_$step]
    set repeater_y [expr {$spine_y + ($north_top - $spine_y) * $step / 3}]
    trunk_buffer $block $trunk_master clk_ports_repeater_$step $centre_x $repeater_y $ports_input $repeated_net
    set ports_input $repeated_net
}
trunk_buffer $block $trunk_master clk_ports_tap $centre_x [expr {$north_top + 1.35 * $micron}] $ports_input $ports_net

# Top registers and clock gates
set tree_nets {}
set registers_net [trunk_net $block clk_registers]
trunk_buffer $block $trunk_master clk_registers_tap $centre_x [expr {$spine_y - 2.16 * $micron}] $top_net $registers_net
set gates 0
set ports 0
foreach iterm [$clk_net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getName] eq "clk_port_buffer"} {
        continue
    }
    set master [[$inst getMaster] getName]
    $iterm disconnect
    if {[string match ICG* $master]} {
        $iterm connect $top_net
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
        incr gates
    } elseif {[[$inst getBBox] yMin] >= $north_top} {
        $iterm connect $ports_net
        incr ports
    } else {
        $iterm connect $registers_net
    }
}
if {$ports == 0} {
    error "top_cts_pre: no register above the north lanes"
}
lappend tree_nets [$registers_net getName] [$ports_net getName]

# Test access clock
set tck_net [[$block findBTerm ta_tck] getNet]
lappend tree_nets [$tck_net getName]

# The builder makes trees on these nets only and leaves the trunk alone.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -balance_levels \
    -clk_nets [join $tree_nets " "]]
puts "top_cts_pre: trunk to [dict size $columns] lane columns, $gates clock gates, $ports port registers, trees on $tree_nets"
