# One spare group with faults of its own

# Find the first group
set names [lsort [lmap inst [$block getInsts] {
    expr {[regexp {^(spare_[a-z0-9]+_[0-9]+)_nand2$} [$inst getName] -> group] ? $group : [continue]}
}]]
if {![llength $names]} {
    error "cannot run: the layout holds no spare group to spoil"
}
set group [lindex $names 0]
proc cell {kind} {
    set inst [$::block findInst ${::group}_$kind]
    if {$inst == "NULL"} {
        error "cannot run: no ${::group}_$kind"
    }
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend ::kept $inst
    }
    return $inst
}
set kept {}

# Move a pin to another net
# The flow keeps its spares and the scan enable tree, so both are let go for the move.
proc move_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    foreach touched [list $old $net] {
        if {$touched != "NULL"} {
            $touched setDoNotTouch 0
        }
    }
    $iterm disconnect
    $iterm connect $net
}

# Take out the XOR gate
set xor [cell xor2]
set kept [lrange $kept 0 end-1]
foreach iterm [$xor getITerms] {
    if {[$iterm getNet] != "NULL"} {
        [$iterm getNet] setDoNotTouch 0
    }
}
odb::dbInst_destroy $xor

# Drive the mux select from the first flop
move_pin [cell mux2] S [[[cell flop0] findITerm Q] getNet]

# Load the second flop's output with a diode
move_pin [cell diode0] A [[[cell flop1] findITerm Q] getNet]

# Tie the second flop's scan enable low
move_pin [cell flop1] SCE [[[cell tie_low0] findITerm L_LO] getNet]
# Keep the spoiled cells as the flow does
foreach inst $kept {
    $inst setDoNotTouch 1
}
report_line "case: spoiled $group"
report_line "expected miss: $group has no xor2"
report_line "expected miss: ${group}_mux2/S is not tied by a tie cell of its group"
report_line "expected miss: ${group}_diode0/A is not open"
report_line "expected miss: ${group}_flop1/SCE comes from ${group}_tie_low0/L_LO, not scan_en"
