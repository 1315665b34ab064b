# Sensor capture registers at their pins, after the taps

# The capture registers stand in the four rows under the north edge, each
# below its own pin, and stay fixed. The wire over the north row of lanes
# then lies on the path from capture to spine stage, which has the whole
# cycle, and not on the input path, of which the sensor uses 415 ps outside.
set block [ord::get_db_block]

set heights [lsort -integer -unique -decreasing [lmap row [$block getRows] {lindex [$row getOrigin] 1}]]
set top_rows [lrange $heights 0 3]
set occupied {}
foreach y $top_rows {
    dict set occupied $y {}
}
foreach inst [$block getInsts] {
    set y [[$inst getBBox] yMin]
    if {[$inst isPlaced] && [dict exists $occupied $y]} {
        dict lappend occupied $y [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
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

# Each capture register drives its wire over the north lanes through a
# strong buffer fixed beside it. No cell can stand on a lane, so the
# resizer would otherwise put its buffers at the far end of the wire.
set driver_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]

set ports [lsort -dictionary -index 0 [lmap port [get_ports sensor_*] {list [get_full_name $port] $port}]]
set count 0
foreach entry $ports {
    lassign $entry name port
    set registers [get_fanout -from $port -endpoints_only -flat -only_cells]
    if {[llength $registers] != 1} {
        error "capture_place: $name reaches [llength $registers] registers, expected its capture register"
    }
    set inst [sta::sta_to_db_inst [lindex $registers 0]]
    set pin_box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

    set y [lindex $top_rows [expr {$count % 4}]]
    set row [row_at $block $y $pin_x]
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set width [expr {[[$inst getMaster] getWidth] + [$driver_master getWidth]}]
    set x [expr {$origin + (($pin_x - $width / 2 - $origin) / $site) * $site}]
    set x [free_site [dict get $occupied $y] $x $width $site]

    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM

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

    dict lappend occupied $y [list $x [expr {$x + $width}]]
    incr count
}
puts "capture_place: $count capture registers fixed under their pins, each with its driver"
