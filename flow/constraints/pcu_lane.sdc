# pcu_lane constraints, in ps and fF

# Mode
# The flow sets SIGNOFF_MODE to "all": no case analysis, so that one run
# repairs functional, MBIST and shift paths together at 919 ps.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift mbist all}} {
    error "pcu_lane.sdc: unknown mode '$mode'"
}

# clk
set period [expr {$mode eq "shift" ? 10000.0 : 919.0}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable
# scan_en is 0 in func and mbist and 1 in shift, where it selects SI in
# every scan flop and opens every clock gate.
if {$mode ne "all"} {
    set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
} else {
    # The flow's combined mode would time scan_en at 919 ps into the entry
    # gate, which is clocked near the root. scan_en changes only for shift,
    # which the shift mode times at 10 ns, so its setup is left out here.
    set_false_path -setup -from [get_ports scan_en]
}

# Collar select
# The collar select register is the one register that reaches every data
# input of a bank macro. It is 0 outside an MBIST run, so func holds it there
# (its flops have only QN, which carries the inverse). In mbist it stays free,
# because it switches in the same edge that loads the first March C- write
# and the first sweep write, so both mux inputs and the select are timed.
if {$mode eq "func"} {
    set select_pins {}
    foreach ram [get_cells -hierarchical -filter "ref_name =~ fakeram_256x*"] {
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
            error "pcu_lane.sdc: [get_full_name $ram] has [dict size $common] registers on all its inputs ([dict keys $common]), expected one collar select"
        }
        set output [get_pins -of_objects [lindex [dict values $common] 0] -filter "direction == output"]
        set inverted [expr {[get_property $output lib_pin_name] eq "QN"}]
        dict set select_pins [get_full_name $output] [list $output $inverted]
    }
    if {![dict size $select_pins]} {
        error "pcu_lane.sdc: no bank macro found"
    }
    dict for {name select} $select_pins {
        lassign $select pin inverted
        set_case_analysis $inverted $pin
    }
}

# Drivers and loads
# Timing views are written without drivers, because write_timing_model
# would add a driver's delay to every arc of the view. lane_abstract.tcl
# gives the pins transitions instead.
if {![info exists ::env(PCU_TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The bank macros have only a typical view, so they get 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x*]

# Partition budgets
# Both sides register next to the pins, so each side gets half the period.
# Budgets count from the mean clock arrival at the lane's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.5 * $period}]

# clock enable and reset
set_input_delay {*}$outside -max $budget [get_ports {clk_en rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {clk_en rst_n}]

# stream and configuration
set_input_delay {*}$outside -max $budget [get_ports {stream_* cfg_*}]
set_input_delay {*}$outside -min 0 [get_ports {stream_* cfg_*}]

# records
set_input_delay {*}$outside -max $budget [get_ports rec_ready]
set_input_delay {*}$outside -min 0 [get_ports rec_ready]
set_output_delay {*}$outside -max $budget [get_ports {rec_valid rec_data* rec_dropped*}]
set_output_delay {*}$outside -min 0 [get_ports {rec_valid rec_data* rec_dropped*}]

# MBIST
set_input_delay {*}$outside -max $budget [get_ports mbist_start]
set_input_delay {*}$outside -min 0 [get_ports mbist_start]
set_output_delay {*}$outside -max $budget [get_ports {mbist_done mbist_fail*}]
set_output_delay {*}$outside -min 0 [get_ports {mbist_done mbist_fail*}]

# scan
# Each chain leaves through a lockup latch that opens while clk is low, so
# scan_out changes half a cycle after the edge and the next lane's scan_in
# takes it at the following rising edge. In shift the half cycle is split
# as 4.5 ns inside and 5.5 ns outside.
set_input_delay {*}$outside -max $budget [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
if {$mode eq "shift"} {
    set_input_delay {*}$outside -max 5500 [get_ports scan_in*]
    set_output_delay {*}$outside -max 4500 [get_ports scan_out*]
} else {
    set_input_delay {*}$outside -max $budget [get_ports scan_in*]
    set_output_delay {*}$outside -max $budget [get_ports scan_out*]
}
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Outside shift the chains carry nothing that is read, and the lockup
# latch cannot launch into a half-cycle budget, so scan_out keeps only its
# hold check in func and mbist.
if {$mode in {func mbist all}} {
    set_false_path -setup -to [get_ports scan_out*]
}
