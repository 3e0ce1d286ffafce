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

# Lay the core grid
# Metal5 straps sit in the middle of a row, clear of the rails of both nets, so that the stacks from the
# rails to TopMetal1 never pass through a Metal5 strap. Straps wider than about 1.2 um leave the stacks beside
# them no room and the grid generator cannot join those rails. TopMetal1 straps are the block's supply pins.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set metal5_pitch [expr {$metal5_strap_rows * $row_height}]
set metal5_offset [expr {$row_height / 2 - $metal5_strap_width / 2}]
set metal5_spacing [expr {$metal5_pitch / 2 - $metal5_strap_width}]
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $metal5_strap_width -pitch $metal5_pitch \
    -offset $metal5_offset -spacing $metal5_spacing
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
    -offset $top_strap_offset -spacing [expr {$top_strap_pitch / 2 - $top_strap_width}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Reach the SRAM supply bars
# The Metal4 bars run east-west in the upright macros, so the TopMetal1 straps cross them with stacked vias.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_.*} -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}

pdngen

# Check the grid
# Every check runs before the stage fails, so that one report shows all faults.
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
if {$grid_faults || $unjoined || $faults} {
    error "pdn: FAIL, $grid_faults unconnected nets, $unjoined SRAM supply pins without a via, $faults TopMetal1 rule faults"
}
puts "pdn: PASS"

# Write the grid
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
