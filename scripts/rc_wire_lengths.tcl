# Wire length of every routed net by layer, as routed and as the global-route estimate sees it

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(RC_ODB) $::env(RC_SDC)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set scene [sta::cmd_scene]

# Layers
set routing {}
set cuts {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} {
        lappend routing [$layer getName]
        if {[$layer getUpperLayer] ne "NULL" && [$layer getName] ne $::env(MAX_ROUTING_LAYER)} {
            lappend cuts [[$layer getUpperLayer] getName]
        }
    }
}

# Nets
set nets {}
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} {
        continue
    }
    if {[$net getWire] eq "NULL" || ![llength [$net getGuides]]} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend unrouted [$net getName]
        }
        continue
    }
    lappend nets $net
}
if {[llength $unrouted]} {
    error "rc_wire_lengths: [llength $unrouted] nets with pins have no wire or no guides, such as [lrange $unrouted 0 4]"
}

# Estimate as the flow makes it
proc wire_caps {nets scene} {
    estimate_parasitics -global_routing
    set caps {}
    foreach net $nets {
        lappend caps [[sta::find_net [$net getName]] wire_capacitance $scene max]
    }
    return $caps
}
set base [wire_caps $nets $scene]

# Estimated length by layer
# Each layer's capacitance is raised by 0.1 fF/um in turn. The rise of a
# net's wire capacitance then gives the length that the estimate puts on
# that layer, pin stubs included, which the guides alone do not show.
set step 1e-16
set layer_rc {}
foreach name $routing {
    set layer [$tech findLayer $name]
    set resistance [est::layer_resistance $layer $scene]
    set capacitance [est::layer_capacitance $layer $scene]
    dict set layer_rc $name [list [expr {$resistance * 1e-6}] [expr {$capacitance * 1e9}]]
    set per_micron [expr {$capacitance * 1e-6}]
    set user_resistance [sta::resistance_sta_ui [expr {$resistance * 1e-6}]]
    set_layer_rc -layer $name -resistance $user_resistance -capacitance [sta::capacitance_sta_ui [expr {$per_micron + $step}]]
    set probe [wire_caps $nets $scene]
    set_layer_rc -layer $name -resistance $user_resistance -capacitance [sta::capacitance_sta_ui $per_micron]
    set estimated($name) [lmap with $probe without $base {expr {($with - $without) / $step}}]
}

# Via cuts
proc via_cuts {via} {
    global via_cache
    set name [$via getName]
    if {![info exists via_cache($name)]} {
        set counts {}
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
                dict incr counts [$layer getName]
            }
        }
        set via_cache($name) $counts
    }
    return $via_cache($name)
}

set out [open $::env(RC_LENGTHS) w]
puts $out [join [list #units [format %.6g [sta::resistance_ui_sta 1.0]] [format %.6g [expr {[sta::capacitance_ui_sta 1.0] * 1e15}]]] \t]
dict for {name values} $layer_rc {
    puts $out [join [concat #layer $name [lmap value $values {format %.6g $value}]] \t]
}
puts $out [join [concat net kind rule capacitance \
    [lmap l $routing {string cat routed_ $l}] [lmap c $cuts {string cat vias_ $c}] \
    [lmap l $routing {string cat guide_ $l}] [lmap l $routing {string cat estimate_ $l}]] \t]

set decoder [odb::dbWireDecoder]
set index 0
foreach net $nets {
    set length {}
    set via_count {}
    set guide_length {}
    foreach l $routing { dict set length $l 0; dict set guide_length $l 0 }
    foreach c $cuts { dict set via_count $c 0.0 }

    # Routed wire
    # A via of n cuts counts 1/n, as its resistance does.
    $decoder begin [$net getWire]
    set layer ""
    set last ""
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                            $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set layer [[$decoder getLayer] getName]
            set last ""
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$last ne ""} {
                set step_length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
                dict incr length $layer $step_length
            }
            set last $point
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
            set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            dict for {cut count} [via_cuts $via] {
                dict set via_count $cut [expr {[dict get $via_count $cut] + 1.0 / $count}]
            }
            set layer [[$decoder getLayer] getName]
        }
    }

    # Guides
    # The estimate runs a guide's wire from the centre of its first gcell to
    # the centre of its last.
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set name [[$guide getLayer] getName]
        dict incr guide_length $name [expr {abs(([$box xMax] - [$box xMin]) - ([$box yMax] - [$box yMin]))}]
    }

    set row [list [$net getName] [string tolower [$net getSigType]] [expr {[$net getNonDefaultRule] ne "NULL"}] \
        [format %.4f [expr {[lindex $base $index] * 1e15}]]]
    foreach l $routing { lappend row [format %.3f [expr {[dict get $length $l] / $micron}]] }
    foreach c $cuts { lappend row [format %.3f [dict get $via_count $c]] }
    foreach l $routing { lappend row [format %.3f [expr {[dict get $guide_length $l] / $micron}]] }
    foreach l $routing { lappend row [format %.3f [lindex $estimated($l) $index]] }
    puts $out [join $row \t]
    incr index
}
close $out
puts "rc_wire_lengths: [llength $nets] nets written to $::env(RC_LENGTHS)"
