# Lane ECO on the routed database: the last setup and hold misses and the
# scan_out port buffers, timed with sign-off's own parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set ::clock_tree_built 1
source $::env(PCU_SDC_FILE)
set_propagated_clock [all_clocks]

set parasitics $::env(PCU_ECO_PARASITICS)
read_spef -corner slow $parasitics/SS.spef
read_spef -corner fast $parasitics/FF.spef
puts "lane_eco: before, setup [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# Cells as they stand, so that the changed ones can be found afterwards
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -congestion_iterations 30
global_route -start_incremental

# scan_out port buffers
# The lockup latches sit at the scan_out pins and drive them directly, so
# each port gets a buffer beside its pin.
foreach port [get_ports scan_out*] {
    set bterm [$block findBTerm [get_full_name $port]]
    if {[string match *_buffer [[[[$bterm getNet] getFirstOutput] getInst] getName]]} {
        continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    set name [string map {[ _ ] {}} [get_full_name $port]]
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx4_ASAP7_75t_L \
        -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron] + 1.0}]] \
        -buffer_name ${name}_buffer
}

# Entry gate enable register
# The builder balanced clk_en_q against the gated trees and left it later
# than the mean of the other port registers. It moves up its own delay
# chain to the net whose arrival at SS is nearest that mean, and the
# buffers it leaves behind go.
set arrivals {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "is_register_clock == 1"] {
    lappend arrivals [get_property $pin arrival_max_rise]
}
set mean_ss [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set enable_pin [[$block findInst {clk_en_q$_DFF_P_}] findITerm CLK]
set best [$enable_pin getNet]
set best_error [expr {abs([get_property [get_pins {clk_en_q$_DFF_P_/CLK}] arrival_max_rise] - $mean_ss)}]
set net $best
while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
    }
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
    set error [expr {abs([get_property [get_pins [[$driver getInst] getName]/A] arrival_max_rise] - $mean_ss)}]
    if {$error < $best_error} {
        set best $net
        set best_error $error
    }
}
set moved_nets {}

# Nets that sign-off's routing check named are routed again too.
if {[info exists ::env(PCU_ECO_REROUTE)]} {
    foreach name $::env(PCU_ECO_REROUTE) {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {[ \\[ ] \\]} $name]]
        }
        if {$net eq "NULL"} {
            error "lane_eco: no net $name to route again"
        }
        lappend moved_nets $net
    }
}
if {$best ne [$enable_pin getNet]} {
    lappend moved_nets $best
    set old [$enable_pin getNet]
    $enable_pin disconnect
    $enable_pin connect $best
    while {[$old getITermCount] == 1} {
        set buffer [[$old getFirstOutput] getInst]
        set next [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $old
        set old $next
    }
}
puts [format "lane_eco: clk_en_q at %.1f ps against a mean of %.1f ps at SS" \
    [get_property [get_pins {clk_en_q$_DFF_P_/CLK}] arrival_max_rise] $mean_ss]

# Setup, then hold, without moves that rewire existing cells
repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin 5 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal

# Only new and resized cells move in legalisation.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
puts "lane_eco: [llength $changed] cells new or resized"

# Nets of changed cells lose their wires and are routed again.
set rerouted 0
foreach net $moved_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
}
puts "lane_eco: $rerouted nets to route again"
global_route -end_incremental

set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
