# pcu_top constraints, in ps and fF

# Mode
# The flow sets SIGNOFF_MODE to "all": no case analysis, so that one run
# repairs functional, MBIST and shift paths together at 919 ps.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift mbist all}} {
    error "pcu_top.sdc: unknown mode '$mode'"
}

# clk
set period [expr {$mode eq "shift" ? 10000.0 : 919.0}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ta_tck
create_clock -name ta_tck -period 40000 [get_ports ta_tck]
set_clock_uncertainty -setup 30 [get_clocks ta_tck]
set_clock_uncertainty -hold 8 [get_clocks ta_tck]

# Scan enable
# scan_en is 0 in func and mbist and 1 in shift, where it selects SI in
# every scan flop and opens every clock gate.
if {$mode ne "all"} {
    set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# Collar select
# Only a flat netlist shows the bank macros; with the lanes as abstracts
# there is nothing to hold. The collar select register is the one register
# that reaches every data input of a bank macro. It is 0 outside an MBIST
# run, so func holds it there (its flops have only QN, which carries the
# inverse). In mbist it stays free, because it switches in the same edge
# that loads the first March C- write and the first sweep write, so both mux
# inputs and the select are timed.
if {$mode eq "func"} {
    set select_pins {}
    foreach ram [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram_256x*"] {
        set common {}
        set first 1
        foreach pin [get_pins -of_objects $ram -filter "direction == input"] {
            if {[get_property $pin is_register_clock]} {
                continue
            }
            set registers {}
            foreach cell [get_fanin -to $pin -flat -startpoints_only -only_cells] {
                dict set registers [get_full_name $cell] $cell
            }
            if {$first} {
                set common $registers
                set first 0
            } else {
                set common [dict filter $common script {name cell} {dict exists $registers $name}]
            }
        }
        if {[dict size $common] != 1} {
            error "pcu_top.sdc: [get_full_name $ram] has [dict size $common] registers on all its inputs ([dict keys $common]), expected one collar select"
        }
        set output [get_pins -of_objects [lindex [dict values $common] 0] -filter "direction == output"]
        set inverted [expr {[get_property $output lib_pin_name] eq "QN"}]
        dict set select_pins [get_full_name $output] [list $output $inverted]
    }
    dict for {name select} $select_pins {
        lassign $select pin inverted
        set_case_analysis $inverted $pin
    }
}

# Drivers and loads
# Timing views are written without a driver on the clocks, because
# write_timing_model would add its delay to every arc of the view.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
if {![info exists ::env(PCU_TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ta_tck}]
}
set_load 4 [all_outputs]

# The lane views carry no slew limit, so the scan hops between lanes would
# go unbuffered. The cells' own 320 ps is set for every net here.
set_max_transition 320 [current_design]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Crossings
# Every path between clk and ta_tck goes through a two-stage synchroniser or
# carries data held stable while a synchronised flag settles. Each is bounded
# to one clk period, without clock latency, so that the data arrives before
# the flag that releases it. Hold has no meaning between the two clocks.
set_max_delay -ignore_clock_latency 919 -from [get_clocks ta_tck] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 919 -from [get_clocks clk] -to [get_clocks ta_tck]
set_false_path -hold -from [get_clocks ta_tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ta_tck]

# Port budgets
# They count from the mean clock arrival at the top's registers. Ports that
# the specification gives no figure for take 40% of their clock's period.
source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set test [at_mean_arrival ta_tck]
set other [expr {0.40 * $period}]
set stream [expr {$mode eq "shift" ? $other : 415}]
set records_in [expr {$mode eq "shift" ? $other : 415}]
set records_out [expr {$mode eq "shift" ? $other : 370}]

# sensor stream
set_input_delay {*}$main -max $stream [get_ports sensor_*]
set_input_delay {*}$main -min 0 [get_ports sensor_*]

# pulse records
set_input_delay {*}$main -max $records_in [get_ports rec_ready]
set_input_delay {*}$main -min 0 [get_ports rec_ready]
set_output_delay {*}$main -max $records_out [get_ports {rec_valid rec_data*}]
set_output_delay {*}$main -min 0 [get_ports {rec_valid rec_data*}]

# reset
# rst_n is asynchronous, but it only feeds a two-stage synchroniser, so it
# is timed like a stream input.
set_input_delay {*}$main -max $other [get_ports rst_n]
set_input_delay {*}$main -min 0 [get_ports rst_n]

# scan
# Each scan_in port is timed into its chain's first SI as an ordinary input
# with the 40% budget, in func and mbist too, where scan_en holds the flops
# on D. Rather than an exception there, no chain crosses the die from its
# port to its stripe, and a port's hop gets repeaters every 60 um
# (scan_stitch.tcl), so that the path meets 919 ps.
set_input_delay {*}$main -max $other [get_ports {scan_en scan_in*}]
set_input_delay {*}$main -min 0 [get_ports {scan_en scan_in*}]

# The flow's combined mode times scan_en at 919 ps, which it never sees:
# it is constant in func and mbist and switches only at 100 MHz in shift.
# Its fan-out to every scan flop and clock gate keeps the shift period's
# ten cycles here, so that repair works on the functional paths.
if {$mode eq "all"} {
    set_multicycle_path 10 -setup -from [get_ports scan_en]
    set_multicycle_path 9 -hold -from [get_ports scan_en]
}
set_output_delay {*}$main -max $other [get_ports scan_out*]
set_output_delay {*}$main -min 0 [get_ports scan_out*]

# Each lane's chains leave through a lockup latch that opens while clk is
# low, and outside shift they carry nothing that is read. A half cycle at
# 919 ps is too short for the hop to the next lane or to scan_out, so those
# keep only their hold check in func, mbist and the flow's combined mode.
# Before the chains are stitched the lanes' scan_out pins drive nothing, and
# the exception is left out.
set lane_scan_out {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == pcu_lane" *] -filter "direction == output && name =~ scan_out*"] {
    if {[llength [get_fanout -from $pin -flat -endpoints_only]]} {
        lappend lane_scan_out $pin
    }
}
if {$mode in {func mbist all} && [llength $lane_scan_out]} {
    set_false_path -setup -through $lane_scan_out
}

# test access
# ta_trst_n asserts asynchronously and is released through a synchroniser,
# so it is timed as a ta_tck input like TMS and TDI.
set_input_delay {*}$test -max 10000 [get_ports {ta_trst_n ta_tms ta_tdi}]
set_input_delay {*}$test -min 0 [get_ports {ta_trst_n ta_tms ta_tdi}]
set_output_delay {*}$test -max 10000 [get_ports ta_tdo]
set_output_delay {*}$test -min 0 [get_ports ta_tdo]
