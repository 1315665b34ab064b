# Hold ECO without new wires: cells on the last hold misses move to a slower
# threshold voltage of the same footprint, so the routing stays as it is.
# A rerouting ECO on the lane stopped in detailed routing with DRT-1231, and
# a full reroute of the lane takes nearly two hours.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set ::clock_tree_built 1
source $::env(PCU_SDC_FILE)
set_propagated_clock [all_clocks]

set parasitics $::env(PCU_ECO_PARASITICS)
read_spef -corner slow $parasitics/SS.spef
read_spef -corner fast $parasitics/FF.spef
read_spef -corner typical $parasitics/TT.spef
puts "eco_swap: before, setup [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"

set db [ord::get_db]
set block [ord::get_db_block]
set hold_target 3.0
set setup_keep 10.0

# One step slower: SLVT to LVT, LVT to RVT
proc slower_master {db name} {
    if {[regexp {^(.*_ASAP7_75t_)(SL|L)$} $name -> base vt]} {
        set next [expr {$vt eq "SL" ? "L" : "R"}]
        set master [$db findMaster $base$next]
        if {$master ne "NULL"} {
            return $base$next
        }
    }
    return ""
}

# Endpoints first: a swap invalidates the timer's path objects, so each
# endpoint's path is found again when its turn comes.
set ends {}
foreach path_end [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 500 -endpoint_path_count 1] {
    lappend ends [get_full_name [$path_end pin]]
}

set swaps 0
foreach end_name $ends {
    set endpoint [get_pins -quiet $end_name]
    if {[llength $endpoint] != 1 || [get_property $endpoint slack_min] >= $hold_target} {
        continue
    }
    set drivers {}
    set path_end [find_timing_paths -path_delay min -to $endpoint -group_path_count 1 -endpoint_path_count 1]
    # The path's pins run from the endpoint back to the launch register's
    # clock pin and on through its tree, which stays as it is.
    foreach pin [[$path_end path] pins] {
        if {[get_property $pin is_register_clock]} {
            break
        }
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_hierarchical]} {
            lappend drivers [get_full_name $pin]
        }
    }

    puts "eco_swap: $end_name, data path drivers $drivers"

    # From the endpoint back, so that cells nearest the capture go first
    foreach driver $drivers {
        set endpoint [get_pins $end_name]
        if {[get_property $endpoint slack_min] >= $hold_target} {
            break
        }
        set pin [get_pins $driver]
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
            continue
        }
        set master [[$inst getMaster] getName]
        set slower [slower_master $db $master]
        if {$slower eq "" || [get_property $pin slack_max] < $setup_keep} {
            continue
        }
        # A swap that costs the worst setup slack anywhere is undone, which
        # keeps the registers that drive a clock gate's enable as they are.
        set worst_setup [sta::worst_slack_cmd max]
        replace_cell [$inst getName] $slower
        if {[sta::worst_slack_cmd max] < $worst_setup - 1e-13} {
            replace_cell [$inst getName] $master
            puts "eco_swap: [$inst getName] to $slower undone, it costs setup elsewhere"
            continue
        }
        incr swaps
        puts [format "eco_swap: %s %s to %s, hold at %s %.1f ps" [$inst getName] $master $slower $end_name \
            [get_property [get_pins $end_name] slack_min]]
    }
}
puts "eco_swap: $swaps cells swapped on [llength $ends] endpoints within $hold_target ps of a hold miss"

# Slew
# A net whose loads see more than the slew limit gets a driver one step
# faster of the same footprint, and keeps it only if setup and hold stay.
proc faster_master {db name} {
    if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> base vt]} {
        set next [expr {$vt eq "R" ? "L" : "SL"}]
        if {[$db findMaster $base$next] ne "NULL"} {
            return $base$next
        }
    }
    return ""
}

proc slew_violators {} {
    set violators {}
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 4
    set report [sta::redirect_string_end]
    foreach line [split $report "\n"] {
        if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin slack]} {
            lappend violators $pin
        }
    }
    if {[llength $violators] != [sta::max_slew_violation_count]} {
        error "eco_swap: read [llength $violators] slew violators, the timer counts [sta::max_slew_violation_count]"
    }
    return $violators
}

set slew_swaps 0
set slew_drivers {}
foreach pin_name [slew_violators] {
    set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [lsearch -exact $slew_drivers [[$driver getInst] getName]] < 0} {
        lappend slew_drivers [[$driver getInst] getName]
    }
}
foreach name $slew_drivers {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set faster [faster_master $db $master]
    if {$faster eq ""} {
        puts "eco_swap: slew driver $name ($master) has no faster twin"
        continue
    }
    set count [sta::max_slew_violation_count]
    set worst_setup [sta::worst_slack_cmd max]
    set worst_hold [sta::worst_slack_cmd min]
    replace_cell $name $faster
    if {[sta::max_slew_violation_count] >= $count || [sta::worst_slack_cmd max] < $worst_setup - 1e-13 \
            || [sta::worst_slack_cmd min] < min($worst_hold, $hold_target * 1e-12)} {
        replace_cell $name $master
        puts "eco_swap: slew driver $name to $faster undone"
        continue
    }
    incr slew_swaps
    puts "eco_swap: slew driver $name $master to $faster, [sta::max_slew_violation_count] slew violators left"
}
puts "eco_swap: $slew_swaps slew drivers swapped, [sta::max_slew_violation_count] slew violators left"

# Clock pin slew
# Sign-off holds the slew at every register clock pin to 60 ps at the
# typical corner. A pin over 58 ps there gets its leaf buffer one step
# faster, kept only if the pin's slew falls and setup and hold stay.
set clock_slew_limit 58.0

proc clock_pin_slew {pin} {
    sta::redirect_string_begin
    report_slews -scenes typical -digits 2 $pin
    set report [sta::redirect_string_end]
    if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $report -> rise fall]} {
        error "eco_swap: no typical slew read at [get_full_name $pin]: $report"
    }
    return [expr {max($rise, $fall)}]
}

set clock_pins [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "is_register_clock == 1"]
set slow_clock_pins {}
foreach pin $clock_pins {
    set slew [clock_pin_slew $pin]
    if {$slew > $clock_slew_limit} {
        lappend slow_clock_pins [get_full_name $pin] $slew
    }
}
puts "eco_swap: [expr {[llength $slow_clock_pins] / 2}] of [llength $clock_pins] register clock pins over $clock_slew_limit ps at TT"
set clock_swaps 0
foreach {pin_name slew} $slow_clock_pins {
    set pin [get_pins $pin_name]
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set name [[$driver getInst] getName]
    set master [[[$driver getInst] getMaster] getName]
    set faster [faster_master $db $master]
    if {$faster eq ""} {
        puts "eco_swap: clock driver $name ($master) has no faster twin"
        continue
    }
    set before [clock_pin_slew $pin]
    set worst_setup [sta::worst_slack_cmd max]
    set worst_hold [sta::worst_slack_cmd min]
    replace_cell $name $faster
    set after [clock_pin_slew $pin]
    if {$after >= $before || [sta::worst_slack_cmd max] < min($worst_setup, 0.0) - 1e-13 \
            || [sta::worst_slack_cmd min] < min($worst_hold, $hold_target * 1e-12)} {
        replace_cell $name $master
        puts "eco_swap: clock driver $name to $faster undone"
        continue
    }
    incr clock_swaps
    puts [format "eco_swap: clock driver %s %s to %s, slew at %s from %.1f to %.1f ps at TT" $name $master $faster $pin_name $before $after]
}
puts "eco_swap: $clock_swaps clock drivers swapped"

puts "eco_swap: after, setup [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
