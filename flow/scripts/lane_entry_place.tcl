# Entry clock gate at the clk pin, after the taps

# The gate stands in the first row right above the pin, so the free-running
# clock inside the lane is only the pin-to-gate wire and the enable
# register's branch.
set block [ord::get_db_block]
set gate [$block findInst u_entry_gate.u_icg]
if {$gate eq "NULL"} {
    error "lane_entry_place: no entry gate u_entry_gate.u_icg"
}
set pin [$block findBTerm clk]
lassign [$pin getFirstPinLocation] found pin_x pin_y

set row ""
foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {$pin_x >= [$box xMin] && $pin_x < [$box xMax] && ($row eq "" || abs([$box yMin] - $pin_y) < abs([[$row getBBox] yMin] - $pin_y))} {
        set row $candidate
    }
}
if {$row eq ""} {
    error "lane_entry_place: no row over the clk pin at $pin_x"
}
set row_box [$row getBBox]
set site_width [[$row getSite] getWidth]
set width [[$gate getMaster] getWidth]
set height [[$gate getMaster] getHeight]

# Fixed cells in the row (taps) are stepped around.
set fixed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        lappend fixed [$inst getBBox]
    }
}

set origin [$row_box xMin]
set placed 0
for {set step 0} {$step < 200 && !$placed} {incr step} {
    foreach side {1 -1} {
        set x [expr {$origin + (($pin_x - $origin) / $site_width + $side * $step) * $site_width - $width / 2 / $site_width * $site_width}]
        set y [$row_box yMin]
        set clear 1
        foreach box $fixed {
            if {$x < [$box xMax] && $x + $width > [$box xMin] && $y < [$box yMax] && $y + $height > [$box yMin]} {
                set clear 0
                break
            }
        }
        if {$clear} {
            $gate setOrient [$row getOrient]
            $gate setLocation $x $y
            $gate setPlacementStatus FIRM
            set placed 1
            break
        }
    }
}
if {!$placed} {
    error "lane_entry_place: no free site near the clk pin"
}
puts "lane_entry_place: u_entry_gate.u_icg at [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]"
