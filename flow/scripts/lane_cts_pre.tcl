# Lane clock tree, before the tree is built

# The platform estimates clock wires at 51 ohm/um. The trunks are routed
# on M5 (19 ohm/um), so the builder sizes for that.
set_wire_rc -clock -layer M5

# Bank macros leave the register tree here and are hung on an upper level
# of it afterwards (lane_cts_post.tcl), so that they are clocked ahead of
# the registers that drive and capture them. Left on the tree, the builder
# clusters them with registers and their inputs need hold buffers.
set block [ord::get_db_block]
set ::bank_clock_nets {}
foreach inst [$block getInsts] {
    if {![string match fakeram_256x* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_pin [$inst findITerm clk]
    set net [$clock_pin getNet]
    if {$net eq "NULL"} {
        error "lane_cts_pre: [$inst getName] has no clock net"
    }
    dict set ::bank_clock_nets [$inst getName] [$net getName]
    $clock_pin disconnect
}
if {[dict size $::bank_clock_nets] != 8} {
    error "lane_cts_pre: found [dict size $::bank_clock_nets] bank macros, expected 8"
}
puts "lane_cts_pre: 8 bank macros taken off the clock tree"
