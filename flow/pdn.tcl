# Power grid

source [file join [file dirname [info script]] setup.tcl]

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Count the TopMetal1 strap sets that end half a spacing inside the outline
# A set is one VDD and one VSS strap, and each strap of these sets keeps its release 1.0 place.
set die [$block getDieArea]
set die_east [expr {[$die xMax] / double($dbu)}]
set top_spacing [expr {[[$tech findLayer TopMetal1] getSpacing] / double($dbu)}]
set strap_limit [expr {$die_east - $top_spacing / 2}]
set strap_sets [expr {int(floor(($strap_limit - $top_strap_offset - $top_strap_pitch / 2 - $top_strap_width / 2) \
    / $top_strap_pitch + 1e-9)) + 1}]

# Pull the east-most VDD strap in
# The next set begins with a VDD strap over the east end of the core that would end inside the half spacing, so
# that strap is drawn alone, further west. pdngen takes a lone strap only with its centre a strap width inside
# the die, which is the nearer bound here.
set east_strap [expr {$top_strap_offset + $strap_sets * $top_strap_pitch}]
set east_strap_moved [expr {round($east_strap * $dbu) <= [[$block getCoreArea] xMax]}]
if {$east_strap_moved} {
    set east_strap_place [expr {floor(min($strap_limit - $top_strap_width / 2, $die_east - $top_strap_width) \
        * $dbu + 1e-6) / $dbu}]
    puts [format "pdn: east-most VDD strap moved from x %.2f to %.2f um, ending %.2f um inside the outline" \
        [expr {$east_strap - $top_strap_width / 2}] [expr {$east_strap_place - $top_strap_width / 2}] \
        [expr {$die_east - $east_strap_place - $top_strap_width / 2}]]
}

# Lay the core grid
# Metal5 straps sit in the middle of a row, clear of the rails of both nets, so that the stacks from the
# rails to TopMetal1 never pass through a Metal5 strap. Straps wider than about 1.2 um leave the stacks beside
# them no room and the grid generator cannot join those rails. TopMetal1 straps are the block's supply pins,
# and their offset counts from the core's west edge, so it is taken back by the inset to keep the pins of
# release 1.0 in place.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set metal5_pitch [expr {$metal5_strap_rows * $row_height}]
set metal5_offset [expr {$row_height / 2 - $metal5_strap_width / 2}]
set metal5_spacing [expr {$metal5_pitch / 2 - $metal5_strap_width}]
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $metal5_strap_width -pitch $metal5_pitch \
    -offset $metal5_offset -spacing $metal5_spacing
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
    -offset [expr {$top_strap_offset - $core_inset_x}] -spacing [expr {$top_strap_pitch / 2 - $top_strap_width}] \
    -number_of_straps $strap_sets
if {$east_strap_moved} {
    add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch -nets VDD \
        -offset [expr {$east_strap_place - $core_inset_x}] -number_of_straps 1 -allow_out_of_core
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Reach the SRAM supply bars
# The Metal4 bars run east-west in the upright macros, so the TopMetal1 straps cross them with stacked vias.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_.*} -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}

pdngen

# Collect the supply shapes near the die edge by layer
# A via counts on every layer from its bottom to its top, so a stack is seen on each pin layer that it crosses.
set edge_reach [expr {round(4.0 * $dbu)}]
set supply_shapes [dict create]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            set box [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            lassign $box x1 y1 x2 y2
            if {$x1 > [$die xMin] + $edge_reach && $x2 < [$die xMax] - $edge_reach
                && $y1 > [$die yMin] + $edge_reach && $y2 < [$die yMax] - $edge_reach} {
                continue
            }
            if {[$wire isVia]} {
                set via [$wire getBlockVia]
                if {$via == "NULL"} {
                    set via [$wire getTechVia]
                }
                set bottom [[$via getBottomLayer] getRoutingLevel]
                set top [[$via getTopLayer] getRoutingLevel]
                foreach layer [$tech getLayers] {
                    if {[$layer getType] == "ROUTING" && [$layer getRoutingLevel] >= $bottom
                        && [$layer getRoutingLevel] <= $top} {
                        dict lappend supply_shapes [$layer getName] $box
                    }
                }
            } else {
                dict lappend supply_shapes [[$wire getTechLayer] getName] $box
            }
        }
    }
}

# Find supply shapes beyond the outline
# Every layer of a via counts, so that a landing pad wider than its strap is seen.
set beyond 0
set reach 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            foreach part [expr {[$wire isVia] ? [$wire getViaBoxes] : [list $wire]}] {
                set outside [tcl::mathfunc::max [expr {[$die xMin] - [$part xMin]}] [expr {[$die yMin] - [$part yMin]}] \
                    [expr {[$part xMax] - [$die xMax]}] [expr {[$part yMax] - [$die yMax]}]]
                if {$outside > 0} {
                    incr beyond
                    set reach [expr {max($reach, $outside)}]
                }
            }
        }
    }
}
puts [format "pdn: %d supply shapes beyond the outline, reaching %.3f um" $beyond [expr {$reach / double($dbu)}]]

# Test whether a box comes within some distance of any box in a list
proc boxes_near {box boxes distance} {
    lassign $box x1 y1 x2 y2
    foreach other $boxes {
        lassign $other ox1 oy1 ox2 oy2
        if {$x1 - $distance < $ox2 && $x2 + $distance > $ox1 && $y1 - $distance < $oy2 && $y2 + $distance > $oy1} {
            return 1
        }
    }
    return 0
}

# Collect the signal pins by edge and layer
set pin_shapes {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set edge [expr {[$box yMin] == [$die yMin] ? "south" : [$box yMax] == [$die yMax] ? "north"
                : [$box xMin] == [$die xMin] ? "west" : "east"}]
            set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            lappend pin_shapes [list [$bterm getName] $layer $edge $corners]
        }
    }
}

# Keep the pins clear of the supply stacks
# Under every TopMetal1 strap the grid drops a via stack through the pin layers to the rail at the core edge.
# The pins are frozen, so a pin within a track of such a stack is a fault of the core inset.
set clashes {}
foreach shape $pin_shapes {
    lassign $shape name layer edge box
    set pitch [[$tech findLayer $layer] getPitch]
    set shapes [expr {[dict exists $supply_shapes $layer] ? [dict get $supply_shapes $layer] : {}}]
    if {[boxes_near $box $shapes $pitch]} {
        lappend clashes $name
    }
}
puts "pdn: [llength $pin_shapes] pin shapes checked against the supply stacks"

# Check the grid
# Every check runs before the stage fails, so that one report shows all faults.
foreach name $clashes {
    puts "pdn: $name lies within a track of a supply stack"
}
set grid_faults 0
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
        puts "pdn: $net_name grid is not connected: $message"
        incr grid_faults
    }
}

# Check that every SRAM supply pin is joined
# Each pin's bars must carry at least one via from Metal4 up to the grid.
set via_points [dict create]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                continue
            }
            set via [$wire getBlockVia]
            if {$via == "NULL"} {
                set via [$wire getTechVia]
            }
            if {[[$via getBottomLayer] getName] == "Metal4"} {
                dict lappend via_points $net_name [list [expr {([$wire xMin] + [$wire xMax]) / 2}] \
                    [expr {([$wire yMin] + [$wire yMax]) / 2}]]
            }
        }
    }
}
set unjoined 0
set sram_pins 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        incr sram_pins
        set box [$iterm getBBox]
        set vias 0
        set net_name [[$iterm getNet] getName]
        foreach point [expr {[dict exists $via_points $net_name] ? [dict get $via_points $net_name] : {}}] {
            lassign $point x y
            if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
                incr vias
            }
        }
        if {$vias == 0} {
            puts "pdn: [$inst getName] [[$iterm getMTerm] getName] has no via to the grid"
            incr unjoined
        }
    }
}
puts "pdn: $sram_pins SRAM supply pins checked, $unjoined without a via"

# Check the TopMetal1 straps against the kit's rules
# TM1.a and TM1.b give 1.64 um of width and space, Slt.c asks for slits above 30 um of width, and lines wider
# than 5 um are held 5 um apart along runs of 50 um, as for TopMetal2.
set straps {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] != "TopMetal1"} {
                continue
            }
            lappend straps [list [expr {[$wire xMin] / double($dbu)}] [expr {[$wire xMax] / double($dbu)}] \
                [expr {[$wire yMin] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}] $net_name]
        }
    }
}
set straps [lsort -real -index 0 $straps]
set faults 0
set previous {}
foreach strap $straps {
    lassign $strap x1 x2 y1 y2 net_name
    set width [expr {$x2 - $x1}]
    if {$width < 1.64 || $width > 30.0} {
        puts "pdn: TopMetal1 strap at x $x1 is $width um wide"
        incr faults
    }
    if {$previous != {}} {
        lassign $previous px1 px2 py1 py2
        set space [expr {$x1 - $px2}]
        set run [expr {min($y2, $py2) - max($y1, $py1)}]
        set wide [expr {max($width, $px2 - $px1) > 5.0 && $run > 50.0}]
        set needed [expr {$wide ? 5.0 : 1.64}]
        if {$run > 0 && $space < $needed} {
            puts "pdn: TopMetal1 straps at x $px1 and $x1 are $space um apart, $needed needed"
            incr faults
        }
    }
    set previous $strap
}
puts "pdn: [llength $straps] TopMetal1 straps checked, $faults faults"
if {$grid_faults || $unjoined || $faults || [llength $clashes] || $beyond} {
    error "pdn: FAIL, $grid_faults unconnected nets, $unjoined SRAM supply pins without a via, $faults TopMetal1 rule\
        faults, [llength $clashes] pins on supply stacks, $beyond supply shapes beyond the outline"
}
puts "pdn: PASS"

# Write the grid
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
