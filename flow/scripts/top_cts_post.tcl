# Top clock tree, after the tree is built: the trunk balanced by delay,
# port budgets from the built tree, then setup and hold repair

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set delay_master [$db findMaster BUFx2_ASAP7_75t_L]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Puts one delay buffer in front of an input pin, beside its cell.
proc delay_before {iterm name} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    set inst [odb::dbInst_create $block $::top_cts_delay $name]
    lassign [[$iterm getInst] getLocation] x y
    $inst setLocation $x [expr {$y + 270}]
    $inst setPlacementStatus PLACED
    set input [$iterm getNet]
    $iterm disconnect
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $iterm connect $net
}
set ::top_cts_delay $delay_master

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Late arrival at the slow corner of the given pins, in ps
proc arrivals {pins} {
    estimate_parasitics -placement
    return [lmap pin $pins {get_property $pin arrival_max_rise}]
}

# Wide leaves, then the levels above them
source [file join [file dirname [info script]] clock_leaf_split.tcl]
source [file join [file dirname [info script]] clock_branch_tree.tcl]
foreach head [lindex $::env(CTS_ARGS) [expr {[lsearch $::env(CTS_ARGS) -clk_nets] + 1}]] {
    branch_rebuild $head
}

# Far clock pins
# The builder's own long-wire repair can leave a register alone at the end
# of a long clock wire. In the make signoff of 9660e49 a record skid
# register hung 129 um from such a repeater, with 94 ps of clock slew at
# TT against sign-off's 60, and the ECO's buffer there could not be routed.
# A register clock pin farther than 40 um from its driver gets a buffer
# beside it here, before routing.
set far_limit [expr {40 * $micron}]
set far_master [$db findMaster BUFx4_ASAP7_75t_L]
set far_buffers 0
foreach pin [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "is_register_clock == 1"] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
        continue
    }
    set upper [$iterm getNet]
    set driver [$upper getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    lassign [$iterm getAvgXY] found x y
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance <= $far_limit} {
        continue
    }
    set net [odb::dbNet_create $block clock_far_net_$far_buffers]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $far_master clock_far_$far_buffers]
    $buffer setLocation {*}[[$iterm getInst] getLocation]
    $buffer setPlacementStatus PLACED
    $iterm disconnect
    [$buffer findITerm A] connect $upper
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    puts [format "top_cts_post: %s buffered, %.0f um from its driver" [get_full_name $pin] [expr {double($distance) / $micron}]]
    incr far_buffers
}
puts "top_cts_post: $far_buffers far clock pins buffered"
detailed_placement
estimate_parasitics -placement

# Lane clock pins by column buffer
set columns {}
foreach inst [$block getInsts] {
    if {[string match clk_lanes_column_* [$inst getName]]} {
        dict set columns [$inst getName] [get_pins -of_objects [get_nets [[[$inst findITerm Y] getNet] getName]] -filter "direction == input"]
    }
}

# Lane columns
# The columns farther from the centre arrive later, so the nearer ones get
# delay in front of their buffer until all lie within 10 ps.
set added 0
for {set round 0} {$round < 12} {incr round} {
    set times {}
    dict for {column pins} $columns {
        dict set times $column [mean [arrivals $pins]]
    }
    set latest [tcl::mathfunc::max {*}[dict values $times]]
    set early [dict filter $times script {column time} {expr {$latest - $time > 10.0}}]
    if {![dict size $early]} {
        break
    }
    dict for {column time} $early {
        delay_before [[$block findInst $column] findITerm A] clk_lanes_delay_$added
        incr added
    }
}
set lane_pins [concat {*}[dict values $columns]]
set pin_arrivals [arrivals $lane_pins]
puts [format "top_cts_post: lane clock pins at %.1f to %.1f ps at SS, %d delay buffers between columns" \
    [tcl::mathfunc::min {*}$pin_arrivals] [tcl::mathfunc::max {*}$pin_arrivals] $added]

# Lane insertion
# The lane's slow view gives the clock's arrival at its registers from the
# clk pin, as the earliest and latest clock tree path, and we take the
# middle. A view written with ideal clocks gives 0 for the earliest and
# carries no insertion in its arcs, so the lane then counts as 0.
proc lane_insertion {} {
    set view [lsearch -inline $::env(SLOW_LIB_FILES) *pcu_lane_slow.lib]
    if {$view eq ""} {
        error "top_cts_post: no pcu_lane_slow.lib among SLOW_LIB_FILES"
    }
    set file [open $view]
    set text [read $file]
    close $file
    set paths {}
    set start [string first {pin("clk")} $text]
    if {$start < 0} {
        error "top_cts_post: $view has no clk pin"
    }
    set body [string range $text $start [expr {[string first {pin(} $text [expr {$start + 8}]] - 1}]]
    foreach side {min max} {
        set at [string first "timing_type : ${side}_clock_tree_path;" $body]
        if {$at < 0 || ![regexp {values\("([-0-9.]+)"\)} [string range $body $at [expr {$at + 200}]] -> value]} {
            error "top_cts_post: $view gives no ${side}_clock_tree_path on clk"
        }
        dict set paths $side $value
    }
    puts "top_cts_post: lane view $view, clock tree path [dict get $paths min] to [dict get $paths max] ps"
    if {[dict get $paths min] == 0} {
        return 0.0
    }
    return [expr {([dict get $paths min] + [dict get $paths max]) / 2.0}]
}
set lane_latency [lane_insertion]

# Top register groups
# The free-running registers under clk_registers and clk_ports form one
# group each, and the registers behind each clock gate another. Each group
# is traced up its tree to the head that starts it, the tap or the gate.
proc group_head {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[$net getName] in {clk_registers clk_ports}} {
            return "[$net getName]_tap"
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set net [[lindex [lmap candidate [$driver getITerms] {expr {[$candidate isInputSignal] ? $candidate : [continue]}}] 0] getNet]
    }
    return ""
}

set groups {}
foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered -cells] -filter "is_register_clock == 1"] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        continue
    }
    set head [group_head $iterm]
    if {$head eq ""} {
        error "top_cts_post: [get_full_name $pin] hangs under neither the tap nor a clock gate"
    }
    dict lappend groups $head $pin
}

set ports_group [dict get $groups clk_ports_tap]
dict unset groups clk_ports_tap

proc group_times {groups} {
    set times {}
    dict for {head pins} $groups {
        dict set times $head [mean [arrivals $pins]]
    }
    return $times
}

for {set round 0} {$round < 12} {incr round} {
    set times [group_times $groups]
    set latest [tcl::mathfunc::max {*}[dict values $times]]
    set early [dict filter $times script {head time} {expr {$latest - $time > 10.0}}]
    if {![dict size $early]} {
        break
    }
    dict for {head time} $early {
        set inst [$block findInst $head]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        delay_before [$inst findITerm $input] clk_top_delay_$added
        incr added
    }
}
dict for {head time} [group_times $groups] {
    puts [format "top_cts_post: %s, %d registers at %.1f ps at SS" $head [llength [dict get $groups $head]] $time]
}

# Top against the lanes
# The top's registers are balanced to the lanes' mean register arrival,
# which is the lane pins' arrival plus the lane's insertion. Whichever side
# is early gets delay in front of its head buffer.
set register_pins [concat {*}[dict values $groups]]
for {set round 0} {$round < 16} {incr round} {
    set lanes [expr {[mean [arrivals $lane_pins]] + $lane_latency}]
    set top [mean [arrivals $register_pins]]
    puts [format "top_cts_post: lanes' registers at %.1f ps, top registers at %.1f ps at SS" $lanes $top]
    if {abs($lanes - $top) <= 10.0} {
        break
    }
    set head [expr {$lanes > $top ? "clk_top_head" : "clk_lanes_head"}]
    delay_before [[$block findInst $head] findITerm A] clk_trunk_delay_$added
    incr added
}
if {abs($lanes - $top) > 20.0} {
    error "top_cts_post: top registers [format %.1f $top] ps against the lanes' [format %.1f $lanes] ps"
}
# Port registers
# The placement estimate reads this branch later against the spine's
# branches than extraction does: on the routed top of the first run with
# this tree, by 34 ps at SS and 22 ps at FF, since the spine's clock wires
# detour in its congestion and the branch's M7 run and margin arms do not.
# The branch is therefore set 25 ps after the others' mean here, which
# lands it some 10 ps early at SS and on the mean at FF after routing, inside
# the 46 ps window, with few hold buffers at the sensor inputs.
set ports_offset 25.0
for {set round 0} {$round < 16} {incr round} {
    set target [expr {[mean [arrivals $register_pins]] + $ports_offset}]
    set ports [mean [arrivals $ports_group]]
    if {$ports >= $target - 10.0} {
        break
    }
    delay_before [[$block findInst clk_ports_head] findITerm A] clk_ports_delay_$added
    incr added
}
puts [format "top_cts_post: port registers at %.1f ps, the others' mean %.1f ps at SS" \
    [mean [arrivals $ports_group]] [mean [arrivals $register_pins]]]

set pin_arrivals [arrivals $lane_pins]
puts [format "top_cts_post: %d delay buffers; lane clock pins %.1f to %.1f ps, lane insertion %.1f ps, top registers' mean %.1f ps at SS" \
    $added [tcl::mathfunc::min {*}$pin_arrivals] [tcl::mathfunc::max {*}$pin_arrivals] $lane_latency $top]
detailed_placement

# Port budgets
# The budgets count from the mean register arrival, which exists only now,
# so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(PCU_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
report_clock_skew
source [file join [file dirname [info script]] clock_report.tcl]
clock_report
