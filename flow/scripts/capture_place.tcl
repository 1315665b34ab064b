# Sensor capture registers at their pins, after the taps

# The capture and CRC syndrome registers stand in the rows under the north
# edge, beside their pins, and stay fixed. The wire over the north row of
# lanes then lies on the path to the spine, which has the whole cycle, and
# not on the input path, of which the sensor uses 415 ps outside.
set block [ord::get_db_block]

set heights [lsort -integer -unique -decreasing [lmap row [$block getRows] {lindex [$row getOrigin] 1}]]
set ::capture_occupied {}
foreach y $heights {
    dict set ::capture_occupied $y {}
}
foreach inst [$block getInsts] {
    set y [[$inst getBBox] yMin]
    if {[$inst isPlaced] && [dict exists $::capture_occupied $y]} {
        dict lappend ::capture_occupied $y [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
}

proc row_at {block y x} {
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[lindex [$row getOrigin] 1] == $y && [$box xMin] <= $x && $x < [$box xMax]} {
            return $row
        }
    }
    error "capture_place: no row at $y under $x"
}

proc free_site {spans x width site} {
    for {set step 0} {$step < 400} {incr step} {
        foreach candidate [list [expr {$x + $step * $site}] [expr {$x - $step * $site}]] {
            set clear 1
            foreach span $spans {
                if {$candidate < [lindex $span 1] && [lindex $span 0] < $candidate + $width} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                return $candidate
            }
        }
    }
    error "capture_place: no free site near $x"
}

# Puts a register on row y as near x as the row allows, with its driver
# beside it when one is given.
proc fix_register {inst y x {driver_master NULL}} {
    set block [ord::get_db_block]
    set row [row_at $block $y $x]
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set width [[$inst getMaster] getWidth]
    if {$driver_master ne "NULL"} {
        incr width [$driver_master getWidth]
    }
    set x [expr {$origin + ((int($x) - $width / 2 - $origin) / $site) * $site}]
    set x [free_site [dict get $::capture_occupied $y] $x $width $site]

    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend ::capture_occupied $y [list $x [expr {$x + $width}]]
    if {$driver_master eq "NULL"} {
        return
    }

    set output [$inst findITerm QN]
    set wire [$output getNet]
    set local [odb::dbNet_create $block "[$wire getName]_capture"]
    set driver [odb::dbInst_create $block $driver_master "[$inst getName]_driver"]
    $output disconnect
    $output connect $local
    [$driver findITerm A] connect $local
    [$driver findITerm Y] connect $wire
    $driver setOrient [$row getOrient]
    $driver setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
    $driver setPlacementStatus FIRM
}

proc data_pin {cell} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq "D"} {
            return $pin
        }
    }
    error "capture_place: [get_full_name $cell] has no D pin"
}

proc pin_x {block name} {
    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Each register that drives a wire over the north lanes does so through a
# strong buffer fixed beside it. No cell can stand on a lane, so the
# resizer would otherwise put its buffers at the far end of the wire.
set driver_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]

# Capture registers, four rows under the north edge
# A capture register is the one that its pin drives directly.
set ports [lsort -dictionary -index 0 [lmap port [get_ports sensor_*] {list [get_full_name $port] $port}]]
set capture {}
foreach entry $ports {
    lassign $entry name port
    set net [[$block findBTerm $name] getNet]
    set found {}
    foreach cell [get_fanout -from $port -endpoints_only -flat -only_cells] {
        set inst [sta::sta_to_db_inst $cell]
        set data [$inst findITerm D]
        if {$data ne "NULL" && [$data getNet] eq $net} {
            lappend found $cell
        }
    }
    if {[llength $found] != 1} {
        error "capture_place: $name drives [llength $found] registers directly, expected its capture register"
    }
    set cell [lindex $found 0]
    set inst [sta::sta_to_db_inst $cell]
    fix_register $inst [lindex $heights [expr {[dict size $capture] % 4}]] [pin_x $block $name] $driver_master
    dict set capture [$inst getName] [list $name $cell]
}

# CRC syndrome registers, two rows below, centred on the pins they read
set syndrome 0
foreach cell [get_fanout -from [get_ports sensor_data*] -endpoints_only -flat -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[dict exists $capture [$inst getName]]} {
        continue
    }
    set positions {}
    foreach start [get_fanin -to [data_pin $cell] -startpoints_only -flat] {
        set name [get_full_name $start]
        if {[string match sensor_data* $name]} {
            lappend positions [pin_x $block $name]
        }
    }
    if {![llength $positions]} {
        error "capture_place: [$inst getName] reads no sensor pin"
    }
    set x [expr {[tcl::mathop::+ {*}$positions] / [llength $positions]}]
    fix_register $inst [lindex $heights [expr {4 + $syndrome % 2}]] $x $driver_master
    incr syndrome
}
if {$syndrome != 48} {
    error "capture_place: found $syndrome CRC syndrome registers, expected 48"
}

# First spine stage, in the top rows of the spine under its pin
# The capture driver's wire lands there after crossing the lane, so the
# stream runs on along the spine and never back up over a lane.
set spine_top {}
set spine_bottom {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pcu_lane"} {
        continue
    }
    if {[$inst getOrient] eq "R0"} {
        lappend spine_top [[$inst getBBox] yMin]
    } else {
        lappend spine_bottom [[$inst getBBox] yMax]
    }
}
set spine_top [tcl::mathfunc::min {*}$spine_top]
set spine_bottom [tcl::mathfunc::max {*}$spine_bottom]
# Rows beside a lane's halo are cut, so only rows that run the whole
# length of the spine count.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
set spine_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    if {$y >= $spine_bottom && $y + $row_height <= $spine_top
            && [$box xMin] <= [$core xMin] + $row_height && [$box xMax] >= [$core xMax] - $row_height} {
        lappend spine_rows $y
    }
}
set spine_rows [lsort -integer -decreasing -unique $spine_rows]

set spine 0
set outputs [lmap entry [dict values $capture] {get_pins -of_objects [lindex $entry 1] -filter "direction == output"}]
foreach cell [get_fanout -from $outputs -endpoints_only -flat -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match *spine1_* [$inst getName]]} {
        continue
    }
    set positions {}
    foreach start [get_fanin -to [data_pin $cell] -startpoints_only -flat -only_cells] {
        set name [[sta::sta_to_db_inst $start] getName]
        if {[dict exists $capture $name]} {
            lappend positions [pin_x $block [lindex [dict get $capture $name] 0]]
        }
    }
    if {[llength $positions] != 1} {
        error "capture_place: [$inst getName] reads [llength $positions] capture registers, expected one"
    }
    fix_register $inst [lindex $spine_rows [expr {$spine % 2}]] [lindex $positions 0]
    incr spine
}
puts "capture_place: [dict size $capture] capture and $syndrome syndrome registers fixed under their pins with drivers, $spine spine stage registers fixed under them"
