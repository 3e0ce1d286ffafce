# Core registers moved to the far end of the die from their clock buffers

set die_width [[$block getDieArea] xMax]
set moved 0
foreach inst [$block getInsts] {
    if {$moved < 3 && [string match "u_classifier*" [$inst getName]] && [$inst findITerm SCD] != "NULL"} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x > $die_width / 2 ? 20 * $dbu : $die_width - 40 * $dbu}] $y
        incr moved
    }
}
