# Lane clock tree, after the tree is built: bank macros on an upper level,
# port budgets from the built tree, then setup and hold repair

# Wide leaves
source [file join [file dirname [info script]] clock_leaf_split.tcl]

estimate_parasitics -placement
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Bank macro branch
# The macros get a branch of their own from the entry gate: a trunk up
# strip B and one leaf buffer in each strip, beside the macros' clock pins.
# The branch is delayed until the macros lead the registers' mean arrival
# by 70 ps at the fast corner, where the macros' 50 ps input hold binds.
set lead_ff 70.0
set db [ord::get_db]
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_L]
set leaf_master [$db findMaster BUFx6f_ASAP7_75t_L]
set delay_master [$db findMaster BUFx2_ASAP7_75t_L]

set gate [$block findInst u_entry_gate.u_icg]
set lane_clk [[$gate findITerm GCLK] getNet]
lassign [$gate getLocation] gate_x gate_y

proc bank_buffer {block master name x y input output} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
}

proc bank_net {block name} {
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}

# Macros that face each other across a strip share a leaf buffer there.
set strip_pins {}
foreach name [dict keys $::bank_clock_nets] {
    lassign [[[$block findInst $name] findITerm clk] getAvgXY] found pin_x pin_y
    set group ""
    dict for {key pins} $strip_pins {
        lassign [lindex $pins 0] other other_x other_y
        if {abs($pin_x - $other_x) <= 16 * $micron && abs($pin_y - $other_y) <= 2 * $micron} {
            set group $key
        }
    }
    if {$group eq ""} {
        set group [dict size $strip_pins]
    }
    dict lappend strip_pins $group [list $name $pin_x $pin_y]
}

set trunk_top 0
dict for {key pins} $strip_pins {
    foreach pin $pins {
        set trunk_top [expr {max($trunk_top, [lindex $pin 2])}]
    }
}

set trunk_net [bank_net $block bank_clk_trunk]
set upper_net [bank_net $block bank_clk_upper]
set trunk_lower [bank_buffer $block $trunk_master bank_clk_trunk_lower $gate_x [expr {($gate_y + $trunk_top) / 2}] $lane_clk $upper_net]
set trunk_upper [bank_buffer $block $trunk_master bank_clk_trunk_upper $gate_x [expr {$trunk_top - 10 * $micron}] $upper_net $trunk_net]

set index 0
dict for {key pins} $strip_pins {
    set x 0
    set y 0
    foreach pin $pins {
        lassign $pin name pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
    }
    set x [expr {$x / [llength $pins]}]
    set y [expr {$y / [llength $pins] - 2 * $micron}]
    set leaf_net [bank_net $block bank_clk_leaf_net_$index]
    bank_buffer $block $leaf_master bank_clk_leaf_$index $x $y $trunk_net $leaf_net
    foreach pin $pins {
        [[$block findInst [lindex $pin 0]] findITerm clk] connect $leaf_net
    }
    incr index
}

# Delay chain between the gate and the trunk, rebuilt until the lead fits
proc bank_arrival_ff {} {
    set sum 0.0
    foreach name [dict keys $::bank_clock_nets] {
        set sum [expr {$sum + [get_property [get_pins $name/clk] arrival_min_rise]}]
    }
    return [expr {$sum / [dict size $::bank_clock_nets]}]
}

set arrivals {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "is_register_clock == 1"] {
    lappend arrivals [get_property $pin arrival_min_rise]
}
set mean_ff [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set target_ff [expr {$mean_ff - $lead_ff}]

set chain {}
set length 0
for {set round 0} {$round < 8} {incr round} {
    [$trunk_lower findITerm A] disconnect
    foreach {inst net} $chain {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    set chain {}
    set input $lane_clk
    for {set stage 0} {$stage < $length} {incr stage} {
        set output [bank_net $block bank_clk_delay_net_$stage]
        set inst [bank_buffer $block $delay_master bank_clk_delay_$stage $gate_x [expr {$gate_y + 1.08 * $micron * ($stage + 1)}] $input $output]
        lappend chain $inst $output
        set input $output
    }
    [$trunk_lower findITerm A] connect $input
    estimate_parasitics -placement
    set arrival [bank_arrival_ff]
    puts [format "lane_cts_post: %d delay buffers, macros at %.1f ps at FF, target %.1f ps" $length $arrival $target_ff]
    if {$arrival > $target_ff - 8.0} {
        break
    }
    set step [expr {max(1, int(($target_ff - $arrival) / 12.0))}]
    incr length $step
}
if {abs([bank_arrival_ff] - $target_ff) > 20.0} {
    error "lane_cts_post: macro clock [bank_arrival_ff] ps at FF, more than 20 ps off its target $target_ff ps"
}

foreach name [dict keys $::bank_clock_nets] {
    set pin [get_pins $name/clk]
    puts [format "lane_cts_post: %s clock at FF %.1f ps (lead %.1f), at SS %.1f ps" $name \
        [get_property $pin arrival_min_rise] [expr {$mean_ff - [get_property $pin arrival_min_rise]}] \
        [get_property $pin arrival_max_rise]]
}

# Entry gate enable register
# The builder balances clk_en_q against the gated trees below the entry
# gate, so it hangs at the end of a chain of single-load buffers and
# arrives later than the registers' mean. It moves up that chain to the
# net that brings it nearest the mean at every corner, and the buffers
# left without a load go.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The stage loads the SDC that placement wrote, which leaves out the
# arrival procedures that our SDC sources.
source /opt/signoff/sdc.tcl
lassign [::clock_arrival::measure clk] clock_name clock_pins clock_means

proc enable_offset {pin means} {
    sta::worst_slack_cmd max
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrivals clk]} {
        error "lane_cts_post: no clk arrival at [get_full_name $pin]"
    }
    set worst 0.0
    dict for {corner time} [dict get $arrivals clk] {
        set offset [expr {$time - [dict get $means $corner]}]
        if {abs($offset) > abs($worst)} {
            set worst $offset
        }
    }
    return $worst
}

set enable_inst [$block findInst {clk_en_q$_DFF_P_}]
if {$enable_inst eq "NULL"} {
    error "lane_cts_post: no clk_en_q register"
}
set enable_pin [$enable_inst findITerm CLK]
set enable_sta [get_pins {clk_en_q$_DFF_P_/CLK}]
set built [$enable_pin getNet]
set candidates {}
set net $built
while {$net ne "NULL"} {
    lappend candidates $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
    }
    set net [[[$driver getInst] findITerm A] getNet]
}

set best $built
set best_offset [enable_offset $enable_sta $clock_means]
set built_offset $best_offset
foreach net [lrange $candidates 1 end] {
    $enable_pin disconnect
    $enable_pin connect $net
    estimate_parasitics -placement
    set offset [enable_offset $enable_sta $clock_means]
    if {abs($offset) < abs($best_offset)} {
        set best $net
        set best_offset $offset
    }
}
$enable_pin disconnect
$enable_pin connect $best
set old $built
while {$old ne $best && [$old getITermCount] == 1} {
    set buffer [[$old getFirstOutput] getInst]
    set next [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $old
    set old $next
}
estimate_parasitics -placement
puts [format "lane_cts_post: clk_en_q from %+.1f to %+.1f ps of the registers' mean, %d nets up its chain of %d" \
    [expr {$built_offset * 1e12}] [expr {[enable_offset $enable_sta $clock_means] * 1e12}] \
    [lsearch $candidates $best] [llength $candidates]]

# Port budgets
# The budgets count from the mean register arrival, which exists only now,
# so the constraints are read again before repair.
source $::env(PCU_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
report_clock_skew
