# Placed design against the flow's own rules

# Supply
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Unconstrained endpoints
utl::redirectStringBegin
check_setup -unconstrained_endpoints -verbose
set unconstrained [utl::redirectStringEnd]
if {[string trim $unconstrained] ne ""} {
    puts $unconstrained
    error "place_check: unconstrained endpoints"
}

# Macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set placed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        error "place_check: macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "place_check: macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "place_check: macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $placed {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "place_check: macros $name and $other overlap"
        }
    }
    lappend placed $name $box
}
puts "place_check: supply connected, every endpoint constrained, [expr {[llength $placed] / 2}] macros legal"
