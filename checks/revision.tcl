# Revision tie cell check

source [file join [file dirname [info script]] common.tcl]

# Targets
# A bit is moved by its Via1 and Metal2 wire alone, so the other tie cell of the bit must stand within reach of
# that wire in the same row with its pin free of other nets' Metal2 and of Metal2 fill, and the bit's net must
# have no Metal1 of its own at the used cell.
set bit_count 8
set pin_reach 5.0
set pair_margin 1.0
set cell_pins {high {sg13g2_tiehi L_HI} low {sg13g2_tielo L_LO}}

# Read the final layout and the release value
read_design
set expected [check_setting CHECK_REVISION]
if {![string is xdigit -strict $expected] || [scan $expected %x] > 255} {
    error "cannot run: CHECK_REVISION is $expected, not a hexadecimal byte"
}
set expected [scan $expected %x]

# Give an instance name without the escapes of the database
proc plain_name {inst} {
    return [string map {"\\" ""} [$inst getName]]
}

# Count the loads of a net
proc load_count {net} {
    if {$net == "NULL"} {
        return 0
    }
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] == "OUTPUT"} {
            incr count
        }
    }
    return $count
}

# Give the centre of a pin in microns
proc pin_centre {iterm} {
    lassign [box_um [$iterm getBBox]] x1 y1 x2 y2
    return [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
}

# Tell whether a box overlaps another, both in microns
proc touches {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 <= $bx2 && $ax2 >= $bx1 && $ay1 <= $by2 && $ay2 >= $by1}]
}

# Give the verdict of a bit from its misses
proc bit_verdict {misses} {
    return [expr {$misses == 0 ? "met" : ($misses == 1 ? "1 miss" : "$misses misses")}]
}

# Give the Metal1 shapes of a pin in microns
proc metal1_boxes {iterm} {
    set boxes {}
    foreach {layer rect} [join [$iterm getGeometries]] {
        if {[$layer getName] == "Metal1"} {
            lappend boxes [list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
        }
    }
    return $boxes
}

# Find the revision cells
set cells [dict create]
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {![string match "u_command.u_revision.*" $name]} {
        continue
    }
    if {![regexp {^u_command\.u_revision\.g_bit\[([0-9]+)\]\.u_(high|low)$} $name -> bit side] || $bit >= $bit_count} {
        report_miss "$name is no revision tie cell"
        continue
    }
    dict set cells $bit $side $inst
}

# Find the routed nets near the revision cells
# Only nets whose wiring reaches into a revision cell's box are read shape by shape.
set revision_boxes [lmap inst [concat {*}[lmap pair [dict values $cells] {dict values $pair}]] {box_um [$inst getBBox]}]
set near_nets {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire == "NULL"} {
        continue
    }
    set wire_box [$wire getBBox]
    if {$wire_box == "NULL" || $wire_box == ""} {
        continue
    }
    set area [box_um $wire_box]
    foreach box $revision_boxes {
        if {[touches $area $box]} {
            lappend near_nets $net
            break
        }
    }
}

set special_nets [lmap net [$block getNets] {expr {[llength [$net getSWires]] ? $net : [continue]}}]

# Find the Metal2 fill near the revision cells
set near_fills {}
set metal2_fills 0
foreach fill [$block getFills] {
    if {[[$fill getTechLayer] getName] != "Metal2"} {
        continue
    }
    incr metal2_fills
    set box [box_um [$fill getRect]]
    foreach revision_box $revision_boxes {
        if {[touches $box $revision_box]} {
            lappend near_fills $box
            break
        }
    }
}
report_line "Metal2 fill: $metal2_fills shapes in the layout, [llength $near_fills] of them over a revision cell"

# Count the Metal2 fill shapes over a pin
proc fill_over {pin_boxes} {
    set count 0
    foreach box $::near_fills {
        foreach pin_box $pin_boxes {
            if {[touches $box $pin_box]} {
                incr count
                break
            }
        }
    }
    return $count
}

# Count other nets' Metal2 over a pin, special wiring included
proc metal2_over {pin_boxes skip_net} {
    set count 0
    foreach net $::special_nets {
        if {$net == $skip_net} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] != "Metal2"} {
                    continue
                }
                foreach pin_box $pin_boxes {
                    if {[touches [box_um $box] $pin_box]} {
                        incr count
                        break
                    }
                }
            }
        }
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net $::near_nets {
        if {$net == $skip_net} {
            continue
        }
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} {
            if {[$shape isVia] || [[$shape getTechLayer] getName] != "Metal2"} {
                continue
            }
            set box [list [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]
            foreach pin_box $pin_boxes {
                if {[touches $box $pin_box]} {
                    incr count
                    break
                }
            }
        }
    }
    return $count
}

# Check each bit
report_line "## Revision bits, expected value 0x[format %02X $expected]"
set rows {}
set value 0
set read_bits 0
for {set bit 0} {$bit < $bit_count} {incr bit} {
    set before $::check_misses
    set pins [dict create]
    foreach side {high low} {
        lassign [dict get $cell_pins $side] master pin
        if {![dict exists $cells $bit $side]} {
            report_miss "bit $bit has no u_$side"
            continue
        }
        set inst [dict get $cells $bit $side]
        if {[[$inst getMaster] getName] != $master} {
            report_miss "bit $bit u_$side is a [[$inst getMaster] getName], target $master"
            continue
        }
        dict set pins $side [$inst findITerm $pin]
    }
    if {[dict size $pins] != 2} {
        lappend rows [list $bit - - - - - - - [bit_verdict [expr {$::check_misses - $before}]]]
        continue
    }

    # Tell the used cell from the unused one
    set high_loads [load_count [[dict get $pins high] getNet]]
    set low_loads [load_count [[dict get $pins low] getNet]]
    if {($high_loads > 0) == ($low_loads > 0)} {
        report_miss "bit $bit has [expr {$high_loads ? "loads on both" : "no load on either"}] tie cell"
        lappend rows [list $bit - "$high_loads $low_loads" - - - - - [bit_verdict [expr {$::check_misses - $before}]]]
        continue
    }
    set used [expr {$high_loads ? "high" : "low"}]
    set unused [expr {$high_loads ? "low" : "high"}]
    set used_pin [dict get $pins $used]
    set unused_pin [dict get $pins $unused]
    set value [expr {$value | (($used == "high") << $bit)}]
    incr read_bits

    # Check that the other cell stands beside the used one
    lassign [pin_centre $used_pin] used_x used_y
    lassign [pin_centre $unused_pin] unused_x unused_y
    set distance [expr {hypot($used_x - $unused_x, $used_y - $unused_y)}]
    set used_box [box_um [[$used_pin getInst] getBBox]]
    set unused_box [box_um [[$unused_pin getInst] getBBox]]
    if {$distance > $pin_reach} {
        report_miss "bit $bit: the pins of u_high and u_low lie [fixed $distance 2] um apart, reach $pin_reach um"
    }
    if {abs([lindex $used_box 1] - [lindex $unused_box 1]) > 1e-3} {
        report_miss "bit $bit: u_high and u_low stand in different rows"
    }

    # Collect the used net's shapes at the used cell
    # A via's cut lies at the centre of its box, since the kit's vias are drawn centred. A Via1 on the pin of a
    # load belongs to that load and is left out.
    lassign $used_box x1 y1 x2 y2
    set window [list [expr {$x1 - $pair_margin}] [expr {$y1 - $pair_margin}] [expr {$x2 + $pair_margin}] \
        [expr {$y2 + $pair_margin}]]
    set net [$used_pin getNet]
    set pin_boxes [metal1_boxes $used_pin]
    set load_boxes {}
    foreach iterm [$net getITerms] {
        if {$iterm != $used_pin} {
            set load_boxes [concat $load_boxes [metal1_boxes $iterm]]
        }
    }
    set pin_vias {}
    set metal1_shapes 0
    set metal2_boxes {}
    set other_vias {}
    set wire [$net getWire]
    if {$wire == "NULL"} {
        report_miss "bit $bit: net [$net getName] is not routed"
    } else {
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            set box [list [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via == "NULL"} {
                    set via [[$shape getVia] getTechVia]
                }
                if {![touches $box $window] || [[$via getBottomLayer] getName] != "Metal1"} {
                    continue
                }
                set cut_x [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
                set cut_y [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
                set cut [list $cut_x $cut_y $cut_x $cut_y]
                if {[lsearch -exact [lmap pin_box $pin_boxes {touches $cut $pin_box}] 1] >= 0} {
                    lappend pin_vias $box
                } elseif {[lsearch -exact [lmap load_box $load_boxes {touches $cut $load_box}] 1] < 0} {
                    lappend other_vias $box
                }
            } elseif {[[$shape getTechLayer] getName] == "Metal1" && [touches $box $window]} {
                incr metal1_shapes
            } elseif {[[$shape getTechLayer] getName] == "Metal2"} {
                lappend metal2_boxes $box
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] == "Metal1" && [touches [box_um $box] $window]} {
                incr metal1_shapes
            }
        }
    }

    # Hold the used pin to one Via1 with Metal2 above it
    set metal2_on_via 0
    foreach via_box $pin_vias {
        foreach metal2_box $metal2_boxes {
            if {[touches $via_box $metal2_box]} {
                set metal2_on_via 1
            }
        }
    }
    if {$wire != "NULL"} {
        if {![llength $pin_vias]} {
            report_miss "bit $bit: no Via1 on the pin of u_$used"
        } elseif {!$metal2_on_via} {
            report_miss "bit $bit: no Metal2 wire on the Via1 of u_$used"
        }
        if {$metal1_shapes} {
            report_miss "bit $bit: the net has $metal1_shapes Metal1 shapes of its own at u_$used"
        }
        if {[llength $other_vias]} {
            report_miss "bit $bit: the net has [llength $other_vias] Via1 beside the pin of u_$used"
        }
    }

    # Check that the unused cell has no wire and a way in
    # A fix lands a Via1 on the unused pin, so no other net's Metal2 and no Metal2 fill may cover it.
    set unused_net [$unused_pin getNet]
    if {$unused_net != "NULL" && [$unused_net getWire] != "NULL"} {
        report_miss "bit $bit: the output of the unused u_$unused is routed"
    }
    set covering [metal2_over [metal1_boxes $unused_pin] $net]
    if {$covering} {
        report_miss "bit $bit: $covering Metal2 shapes of other nets cover the pin of the unused u_$unused"
    }
    set covering_fill [fill_over [metal1_boxes $unused_pin]]
    if {$covering_fill} {
        report_miss "bit $bit: $covering_fill Metal2 fill shapes cover the pin of the unused u_$unused"
    }
    lappend rows [list $bit u_$used "$high_loads $low_loads" [fixed $distance 2] [llength $pin_vias] $metal1_shapes \
        $covering $covering_fill [bit_verdict [expr {$::check_misses - $before}]]]
}
report_table {bit used "loads high low" "pin distance um" "Via1 on pin" "Metal1 shapes" "Metal2 over unused pin" \
    "Metal2 fill over unused pin" verdict} $rows

# Compare the value with the release
if {$read_bits == $bit_count} {
    report_line "revision in the layout: 0x[format %02X $value]"
    if {$value != $expected} {
        report_miss "the layout reads revision 0x[format %02X $value], the RTL gives 0x[format %02X $expected]"
    }
} else {
    report_line "revision in the layout: not read, $read_bits of $bit_count bits found"
}
report_line "reach: the other tie cell's pin within $pin_reach um of the used pin, in the same row"
report_line

check_finish check-revision-ties
