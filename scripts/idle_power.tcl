# Standard-cell power of one level over one SAIF window

foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_DESIGN)
read_spef $::env(POWER_SPEF)

if {$::env(POWER_CLOCKS) eq "propagated"} {
    set ::clock_tree_built 1
}
read_sdc $::env(POWER_SDC)
if {$::env(POWER_CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
}

# Parasitics
# Drivers without a load, such as the tree builder's dummy loads and unused
# inputs, have no parasitics and need none.
sta::with_output_to_variable parasitics {
    report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $parasitics -> listed]} {
    error "idle_power: no count in report_parasitic_annotation"
}
set unparasitic 0
foreach line [lrange [split $parasitics "\n"] 1 $listed] {
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
    if {![llength $net] || $net eq "NULL"} {
        continue
    }
    set ends [llength [get_pins -quiet -of_objects $net]]
    if {[llength [get_ports -quiet [get_full_name $net]]]} {
        incr ends
    }
    if {$ends > 1} {
        incr unparasitic
    }
}
regexp {Found (\d+) partially unannotated drivers} $parasitics -> partial
incr unparasitic $partial
set drivers [llength [get_nets *]]
puts "parasitics: $listed drivers unannotated, $unparasitic with a load or partly annotated, of $drivers nets"

# Activity
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
sta::with_output_to_variable annotation {
    report_activity_annotation
}
puts $annotation
if {![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
    error "idle_power: no counts in report_activity_annotation"
}

# Power
report_power -digits 5
sta::with_output_to_variable table {
    report_power -digits 8
}
set found {}
foreach line [split $table "\n"] {
    if {[regexp {^(Total|Pad)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group watts]} {
        dict set found [string tolower $group] $watts
    }
}
if {[dict size $found] != 2} {
    error "idle_power: unreadable report_power"
}

# Macros, and the lanes at the top, are left out.
set excluded [get_cells -quiet -filter "ref_name !~ *_ASAP7_75t_*" *]
set masters {}
set excluded_watts 0.0
if {[llength $excluded]} {
    # The instance report goes around with_output_to_variable, so it is
    # written to a file and read back.
    set listing "$::env(POWER_RESULTS).instances"
    report_power -instances $excluded -digits 8 > $listing
    set channel [open $listing]
    set instances [read $channel]
    close $channel
    puts $instances
    set counted 0
    foreach line [split $instances "\n"] {
        if {[regexp {^\s*\S+\s+\S+\s+\S+\s+([-+.e0-9]+)\s+(\S+)\s*$} $line -> watts name]} {
            set excluded_watts [expr {$excluded_watts + $watts}]
            incr counted
        }
    }
    if {$counted != [llength $excluded]} {
        error "idle_power: read the power of $counted of [llength $excluded] left-out instances"
    }
    foreach cell $excluded {
        dict incr masters [get_property $cell ref_name]
    }
}

set results [open $::env(POWER_RESULTS) w]
dict for {group watts} $found {
    puts $results "$group $watts"
}
puts $results "excluded $excluded_watts"
puts $results "masters [join [lmap {master count} $masters {string cat $count " x " $master}] ", "]"
puts $results "annotated $annotated"
puts $results "pins [expr {$annotated + $unannotated}]"
puts $results "drivers $drivers"
puts $results "unparasitic $unparasitic"
puts $results "done"
close $results
