# Placement padding of the top's movable cells

# Every movable cell keeps one free site on each side, so that detailed
# routing reaches the M2 pins in the spine's centre. The capture registers
# and their drivers are placed in abutting pairs at the sensor pins and
# keep no padding, which a global padding would call a violation.
set padded 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    dpl::set_padding_inst $inst 1 1
    incr padded
}
puts "top_place_padding: $padded cells padded by one site on each side"
