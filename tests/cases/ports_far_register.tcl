# Capture register of dn_valid moved 2 mm east

set register ""
foreach iterm [[[$block findBTerm dn_valid] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] == "D"} {
        set register [$iterm getInst]
    }
}
lassign [$register getLocation] x y
$register setLocation [expr {$x + 2000 * $dbu}] $y
