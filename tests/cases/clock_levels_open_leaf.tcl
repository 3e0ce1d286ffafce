# Leaf of the largest gated tree cut off from its parent

# Count the register clock pins below a net through buffers and delay cells
proc pins_below {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output [$inst findITerm X]
        if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] && $output ne "NULL"} {
            incr count [pins_below [$output getNet]]
        } else {
            incr count
        }
    }
    return $count
}

# Pick the clock gate with the most register clock pins below it
set largest ""
set most 0
foreach inst [$block getInsts] {
    set gated [$inst findITerm GCLK]
    if {$gated eq "NULL" || [$gated getNet] eq "NULL"} {
        continue
    }
    set count [pins_below [$gated getNet]]
    if {$count > $most} {
        set largest $inst
        set most $count
    }
}
if {$largest eq ""} {
    error "cannot run: the layout has no clock gate"
}

# Follow the first load of each net down to a buffer that drives clock pins alone
set net [[$largest findITerm GCLK] getNet]
set leaf ""
while {$leaf eq ""} {
    set next ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set next $iterm
            break
        }
    }
    if {$next eq "" || [[$next getInst] findITerm X] eq "NULL"} {
        error "cannot run: no buffer below [$largest getName] drives clock pins alone"
    }
    set net [[[$next getInst] findITerm X] getNet]
    set leaf [$next getInst]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] findITerm X] ne "NULL"} {
            set leaf ""
        }
    }
}

# Disconnect the leaf's input
# The tree stage keeps its cells from changes, so the leaf is freed first.
set input [$leaf findITerm A]
set parent [[$input getNet] getName]
$leaf setDoNotTouch 0
$input disconnect
set name [string map {"\\" ""} [$leaf getName]]
set gate [string map {"\\" ""} [$largest getName]]
report_line "case: disconnected $name/A from $parent, below $gate ($most clock pins)"
report_line "expected error: $name/A is unconnected"
