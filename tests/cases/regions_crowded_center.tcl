# Classifier cells crowded into the center region

# Find the center region between profile 1 and the tracker pair
set west 0
set east [[$block getCoreArea] xMax]
set south [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[string match u_update1* [$inst getName]] && [[$inst getMaster] isBlock]} {
        set west [expr {max($west, [$box xMax])}]
        set south [expr {min($south, [$box yMin])}]
    }
    if {[string match u_tracker* [$inst getName]] && [[$inst getMaster] isBlock]} {
        set east [expr {min($east, [$box xMin])}]
    }
}

# Move the classifier cells of the band into its lower half
set x [expr {$west + 20000}]
set y [expr {$south + 20000}]
foreach inst [$block getInsts] {
    if {![string match u_classifier* [$inst getName]] || [[$inst getBBox] yMax] > $south} {
        continue
    }
    $inst setLocation $x $y
    set x [expr {$x + [[$inst getMaster] getWidth]}]
    if {$x > $east - 20000} {
        set x [expr {$west + 20000}]
        set y [expr {$y + 3780}]
    }
}
