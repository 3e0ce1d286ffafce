# Metal1 strip on a revision bit's net at its tie cell

# Find the used cell of bit 1
set used ""
foreach side {high low} pin {L_HI L_LO} {
    set inst [$block findInst "u_command.u_revision.g_bit\\\[1\\\].u_$side"]
    if {$inst == "NULL"} {
        error "cannot run: bit 1 has no u_$side"
    }
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] != "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
        set used $iterm
    }
}
if {$used == ""} {
    error "cannot run: neither tie cell of bit 1 drives a load"
}

# Draw a Metal1 strip over the pin on the bit's net
set box [$used getBBox]
set swire [odb::dbSWire_create [$used getNet] ROUTED]
odb::dbSBox_create $swire [$tech findLayer Metal1] [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMax] + 200}] NONE
report_line "case: Metal1 strip over [[$used getInst] getName]/[[$used getMTerm] getName]"
report_line "expected miss: bit 1: the net has 1 Metal1 shapes of its own at u_"
