# One spare group taken out

# Find the centre of each group
set centres [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_[a-z0-9]+_[0-9]+)_} [$inst getName] -> group]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend centres $group [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
if {![dict size $centres]} {
    error "cannot run: the layout holds no spare group to take out"
}

# Pick the group with the most cells of the design within 150 um
set cells {}
foreach inst [$block getInsts] {
    if {[counted_master [$inst getMaster]] && ![string match spare_* [$inst getName]]} {
        set box [$inst getBBox]
        lappend cells [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
}
set reach [expr {150 * $dbu}]
set densest ""
set most -1
dict for {group points} $centres {
    set x [expr {[tcl::mathop::+ {*}[lmap {px py} $points {set px}]] * 2.0 / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap {px py} $points {set py}]] * 2.0 / [llength $points]}]
    set count 0
    foreach {cx cy} $cells {
        if {abs($cx - $x) <= $reach && abs($cy - $y) <= $reach && hypot($cx - $x, $cy - $y) <= $reach} {
            incr count
        }
    }
    if {$count > $most} {
        set most $count
        set densest $group
    }
}

# Take its cells out
# The router keeps the reset and scan enable nets, so they are let go while a cell is taken off them.
set removed 0
foreach inst [$block getInsts] {
    if {![string match ${densest}_* [$inst getName]]} {
        continue
    }
    set kept {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net != "NULL" && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend kept $net
        }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    foreach net $kept {
        $net setDoNotTouch 1
    }
    incr removed
}
report_line "case: took out $densest, $removed cells, with $most cells of the design within 150 um"
report_line "expected miss: logic cells lie farther than 150.0 um from a spare group"
