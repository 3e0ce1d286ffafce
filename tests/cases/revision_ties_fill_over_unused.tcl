# Metal2 fill over a revision bit's unused tie cell

# Find the unused cell of bit 5
set unused ""
foreach side {high low} pin {L_HI L_LO} {
    set inst [$block findInst "u_command.u_revision.g_bit\\\[5\\\].u_$side"]
    if {$inst == "NULL"} {
        error "cannot run: bit 5 has no u_$side"
    }
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] == "NULL" || [llength [[$iterm getNet] getITerms]] < 2} {
        set unused $iterm
    }
}
if {$unused == ""} {
    error "cannot run: both tie cells of bit 5 drive a load"
}

# Draw one fill shape of the smallest size on the pin
# The shape is 1 um square, the kit's smallest Metal2 fill, centred on the pin and kept on the 5 nm grid.
set box [$unused getBBox]
set x [expr {(([$box xMin] + [$box xMax]) / 2) / 5 * 5}]
set y [expr {(([$box yMin] + [$box yMax]) / 2) / 5 * 5}]
odb::dbFill_create $block 0 0 [$tech findLayer Metal2] [expr {$x - 500}] [expr {$y - 500}] [expr {$x + 500}] \
    [expr {$y + 500}]
report_line "case: Metal2 fill over [[$unused getInst] getName]/[[$unused getMTerm] getName]"
report_line "expected miss: bit 5: 1 Metal2 fill shapes cover the pin of the unused u_"
