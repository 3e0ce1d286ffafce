# Tie cells of one revision bit standing apart

# Find the unused cell of bit 3
set unused ""
foreach side {high low} pin {L_HI L_LO} {
    set inst [$block findInst "u_command.u_revision.g_bit\\\[3\\\].u_$side"]
    if {$inst == "NULL"} {
        error "cannot run: bit 3 has no u_$side"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net == "NULL" || [llength [$net getITerms]] == 1} {
        set unused $inst
    }
}
if {$unused == ""} {
    error "cannot run: both tie cells of bit 3 drive loads"
}

# Move it 40 um along its row, away from the core edge
lassign [$unused getLocation] x y
set step [expr {40 * $dbu}]
if {$x + $step > [[$block getCoreArea] xMax] - 10 * $dbu} {
    set step [expr {-$step}]
}
set status [$unused getPlacementStatus]
$unused setPlacementStatus PLACED
$unused setLocation [expr {$x + $step}] $y
$unused setPlacementStatus $status
report_line "case: moved [$unused getName] [expr {$step / $dbu}] um"
report_line "expected miss: bit 3: the pins of u_high and u_low lie"
