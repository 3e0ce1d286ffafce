# Unused tie cell of one revision bit taken out

# Find the unused cell of bit 0
set unused ""
foreach side {high low} pin {L_HI L_LO} {
    set inst [$block findInst "u_command.u_revision.g_bit\\\[0\\\].u_$side"]
    if {$inst == "NULL"} {
        error "cannot run: bit 0 has no u_$side"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net == "NULL" || [llength [$net getITerms]] == 1} {
        set unused $inst
        set unused_side $side
    }
}
if {$unused == ""} {
    error "cannot run: both tie cells of bit 0 drive loads"
}

# Take it out
# The flow keeps the revision cells, so the cell is let go first.
$unused setDoNotTouch 0
foreach iterm [$unused getITerms] {
    if {[$iterm getNet] != "NULL"} {
        [$iterm getNet] setDoNotTouch 0
    }
}
odb::dbInst_destroy $unused
report_line "case: took out u_$unused_side of bit 0"
report_line "expected miss: bit 0 has no u_$unused_side"
