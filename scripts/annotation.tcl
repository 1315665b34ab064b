# Drivers without parasitics, as {unannotated floating}

# A driver without a load has no parasitics to read, so it is counted
# apart as floating: an input port before the chains are stitched, and the
# dummy loads that the tree builder adds (clkload*), whose outputs are left
# open. Any other listed driver is unannotated.
proc unannotated_drivers {} {
    sta::with_output_to_variable annotation {
        report_parasitic_annotation -report_unannotated
    }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
        error "no count in report_parasitic_annotation"
    }

    set unannotated {}
    set floating {}
    foreach line [lrange [split $annotation "\n"] 1 end] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} {
            continue
        }
        set driver [get_ports -quiet $name]
        if {![llength $driver]} {
            set driver [get_pins -quiet $name]
        }
        if {[llength $driver] && [llength [get_fanout -from $driver -flat -pin_levels 1]] <= 1} {
            lappend floating $name
        } else {
            lappend unannotated $name
        }
    }
    if {[llength $unannotated] + [llength $floating] != $listed} {
        error "$listed unannotated drivers listed, [expr {[llength $unannotated] + [llength $floating]}] read"
    }
    return [list $unannotated $floating]
}
