# Netlist, and estimated parasitics on request, from one level's database

foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_db $::env(FLAT_ODB)

# Taps, fillers and decaps stay out, as in the flow's final netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|CORE_FEEDTHROUGH|ENDCAP.*)$} [$master getType]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(FLAT_VERILOG)

if {[info exists ::env(FLAT_SPEF)]} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
}

puts "flat_timing_prepare done"
