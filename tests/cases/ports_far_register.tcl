# Capture register of dn_valid moved 2 mm east

# Find the register behind dn_valid, through any buffers and delay cells
set register ""
set net [[$block findBTerm dn_valid] getNet]
while {$register == "" && $net != "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[[$iterm getMTerm] getName] == "D"} {
            set register [$iterm getInst]
        } elseif {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} $master]} {
            set next [[[$iterm getInst] findITerm X] getNet]
        }
    }
    set net $next
}

# Move it
lassign [$register getLocation] x y
$register setLocation [expr {$x + 2000 * $dbu}] $y
