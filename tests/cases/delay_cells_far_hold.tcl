# Hold delay cell moved away from its load

# Pick the first hold cell by name that drives one pin over less than 20 um of wire
set candidates {}
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]] || [[$inst getMaster] getName] != "sg13g2_dlygate4sd1_1"} {
        continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net == "NULL" || [$net getWire] == "NULL" || [llength [$net getBTerms]]
        || [llength [$net getITerms]] != 2 || [[$net getWire] getLength] >= 20 * $dbu} {
        continue
    }
    lappend candidates [list [$inst getName] $inst]
}
if {![llength $candidates]} {
    error "cannot run: no sg13g2_dlygate4sd1_1 hold cell drives one pin over less than 20 um of wire"
}
set moved [lindex [lsort -dictionary -index 0 $candidates] 0 1]

# Move it 1 mm along its row towards the middle of the core
set core [$block getCoreArea]
lassign [$moved getLocation] x y
set step [expr {1000 * $dbu}]
set direction east
if {$x > ([$core xMin] + [$core xMax]) / 2} {
    set step [expr {-$step}]
    set direction west
}
set status [$moved getPlacementStatus]
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + $step}] $y
$moved setPlacementStatus $status

# Take the wires off its nets, as before they are routed again
set nets {}
foreach pin {A X} {
    set net [[$moved findITerm $pin] getNet]
    if {$net != "NULL" && [$net getWire] != "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend nets [$net getName]
    }
}
set name [string map {"\\" ""} [$moved getName]]
set output [[[$moved findITerm X] getNet] getName]
report_line "case: moved $name 1000 um $direction and took the wires off [join $nets { and }]"
report_line "expected miss: $name (sg13g2_dlygate4sd1_1, hold repair) drives $output:"
