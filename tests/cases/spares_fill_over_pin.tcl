# Fill over the pins of one spare group

# Find the first group
set names [lsort [lmap inst [$block getInsts] {
    expr {[regexp {^(spare_[a-z0-9]+_[0-9]+)_nand2$} [$inst getName] -> group] ? $group : [continue]}
}]]
if {![llength $names]} {
    error "cannot run: the layout holds no spare group to spoil"
}
set group [lindex $names 0]

# Draw one fill shape of the smallest size on a pin
# The shape is 1 um square, the kit's smallest Metal2 and Metal3 fill, centred on the pin and kept on the 5 nm
# grid.
proc fill_pin {kind pin layer} {
    set inst [$::block findInst ${::group}_$kind]
    if {$inst == "NULL"} {
        error "cannot run: no ${::group}_$kind"
    }
    set box [[$inst findITerm $pin] getBBox]
    set x [expr {(([$box xMin] + [$box xMax]) / 2) / 5 * 5}]
    set y [expr {(([$box yMin] + [$box yMax]) / 2) / 5 * 5}]
    odb::dbFill_create $::block 0 0 [$::tech findLayer $layer] [expr {$x - 500}] [expr {$y - 500}] \
        [expr {$x + 500}] [expr {$y + 500}]
    report_line "case: $layer fill over ${::group}_$kind/$pin"
    report_line "expected miss: ${::group}_$kind/$pin: 1 $layer fill shapes over the pin"
}

# Cover a gate input with Metal2 and a flop input with Metal3
fill_pin nand2 A Metal2
fill_pin flop0 D Metal3
