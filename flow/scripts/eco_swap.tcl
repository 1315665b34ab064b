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
puts "eco_swap: before, setup [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"

set db [ord::get_db]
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

puts "eco_swap: after, setup [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
