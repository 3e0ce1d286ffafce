# Metal2 of another net over a revision bit's unused tie cell

# Find the unused cell of bit 0
set unused ""
foreach side {high low} pin {L_HI L_LO} {
    set inst [$block findInst "u_command.u_revision.g_bit\\\[0\\\].u_$side"]
    if {$inst == "NULL"} {
        error "cannot run: bit 0 has no u_$side"
    }
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] == "NULL" || [llength [[$iterm getNet] getITerms]] < 2} {
        set unused $iterm
    }
}
if {$unused == ""} {
    error "cannot run: both tie cells of bit 0 drive a load"
}

# Draw a Metal2 strip of the ground net across the pin
set box [$unused getBBox]
set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
odb::dbSBox_create $swire [$tech findLayer Metal2] [expr {[$box xMin] - 1000}] [$box yMin] [expr {[$box xMax] + 1000}] \
    [expr {[$box yMin] + 200}] NONE
report_line "case: Metal2 strip of VSS over [[$unused getInst] getName]/[[$unused getMTerm] getName]"
report_line "expected miss: bit 0: 1 Metal2 shapes of other nets cover the pin of the unused u_"
