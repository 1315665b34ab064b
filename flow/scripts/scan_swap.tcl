# Scan flop swap, sourced after the floorplan

# ASAP7 has no scan_replace that works, and Yosys maps to DFFHQN, whose
# twin SDFH has the same QN output. Each clk flop is rebuilt as its twin
# under the same name; flops without a twin (asynchronous set or reset)
# and flops on other clocks stay as they are.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept {}
foreach cell [all_registers -clock clk -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        continue
    }
    if {![regexp {^DFF([HL])QN(x\d)_(ASAP7_75t_\w+)$} $master -> edge drive suffix]} {
        dict incr kept $master
        continue
    }
    set twin [$db findMaster SDF${edge}${drive}_$suffix]
    if {$twin eq "NULL"} {
        error "scan_swap: no master SDF${edge}${drive}_$suffix"
    }

    set name [$inst getName]
    set clock [[$inst findITerm CLK] getNet]
    set data [[$inst findITerm D] getNet]
    set output [[$inst findITerm QN] getNet]
    set placement [list [$inst getOrient] [$inst getLocation] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    lassign $placement orient location status
    if {$status ne "NONE"} {
        $scan setOrient $orient
        $scan setLocation {*}$location
        $scan setPlacementStatus $status
    }
    foreach {pin net} [list CLK $clock D $data QN $output SE $scan_enable] {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }

    # Until the chains are stitched, SI takes the D net, so the flop loads
    # the same value whatever scan_en is.
    [$scan findITerm SI] connect $data
    incr swapped
}

puts "scan_swap: $swapped flops swapped"
dict for {master count} $kept {
    puts "scan_swap: $count $master kept without scan"
}
