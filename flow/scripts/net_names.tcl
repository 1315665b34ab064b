# Net names that clash with instance names

# A Verilog module holds nets and instances in one name space, and sign-off
# reads the netlist written from this database. The top's tree hooks name
# each trunk and delay buffer after the net it drives, so such a net takes
# the suffix _net here, before the netlist is written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} {
        continue
    }
    if {[$block findNet ${name}_net] ne "NULL"} {
        error "net_names: ${name}_net exists already"
    }
    $net rename ${name}_net
    incr renamed
}
puts "net_names: $renamed nets renamed"
