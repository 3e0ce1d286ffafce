# Core registers moved 1.5 mm from their clock buffers

set moved 0
foreach inst [$block getInsts] {
    if {$moved < 3 && [string match "u_classifier*" [$inst getName]] && [$inst findITerm SCD] != "NULL"} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x > 1500 * $dbu ? $x - 1500 * $dbu : $x + 1500 * $dbu}] $y
        incr moved
    }
}
