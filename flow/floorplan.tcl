# Floorplan of the strip

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

# Find one macro by master and instance name
# The hierarchy separator of the netlist is left open, so any run of non-word characters stands between levels.
proc find_macro {master pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] == $master && [regexp "^${pattern}$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] instances of $master match $pattern"
    }
    return [lindex $found 0]
}

# Find the SRAMs
set sram_wide RM_IHPSG13_2P_512x32_c2_bm_bist
set sram_narrow RM_IHPSG13_2P_512x16_c2_bm_bist
foreach profile {0 1 2} {
    foreach slice {0 1 2 3} {
        dict set profile_srams $profile $slice [find_macro $sram_wide "u_update${profile}\\W+u_sram${slice}\\W+u_macro"]
    }
}
set tracker_time [find_macro $sram_wide {u_tracker\W+u_sram_time\W+u_macro}]
set tracker_id [find_macro $sram_narrow {u_tracker\W+u_sram_id\W+u_macro}]

# Measure the standard-cell area
# The core is sized from the cells that placement receives, so each flop counts at the area of its scan twin.
# The area as synthesized is reported beside it.
set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $scan_twins [$master getName]]} {
        set twin [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
        set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    }
    set scan_area [expr {$scan_area + $area}]
}

# Measure the upright macros
# Upright, a macro's height is its LEF width.
set wide_master [[ord::get_db] findMaster $sram_wide]
set narrow_master [[ord::get_db] findMaster $sram_narrow]
set macro_width [expr {[$wide_master getHeight] / double($dbu)}]
set wide_height [expr {[$wide_master getWidth] / double($dbu)}]
set narrow_height [expr {[$narrow_master getWidth] / double($dbu)}]
set halo_width [expr {$macro_width + $sram_halo_pin + $sram_halo_other}]

# Sum the area that macros and halos take
# Macros stand against the north edge, and the outer ones of the strip against the west and east edges, so
# those halos lie outside the core.
set blocked_area [expr {13 * $halo_width * ($wide_height + $sram_halo_other) \
    + $halo_width * ($narrow_height + $sram_halo_other) \
    - 2 * $sram_halo_other * ($wide_height + $sram_halo_other)}]

# Size the core
# The height is rounded to whole rows and the width then set to the track pitch nearest the wanted area, so the
# utilization stays on target and the aspect moves by less than a row's share.
set row_height [expr {[[[ord::get_db] findMaster sg13g2_inv_1] getHeight] / double($dbu)}]
proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}
proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-9) * $grid}]
}
set free_target [expr {$scan_area / $core_utilization}]
set core_target [expr {$free_target + $blocked_area}]
set derived_height [expr {round(sqrt($core_target / $core_aspect) / $row_height) * $row_height}]
set derived_width [expr {round($core_target / $derived_height / $track_pitch_x) * $track_pitch_x}]
puts [format "floorplan: cells %.0f um2 as synthesized, %.0f um2 with scan flops" $cell_area $scan_area]
puts [format "floorplan: %.0f um2 / %.2f + %.0f um2 of macros and halos = %.0f um2, %.2f x %.2f um at %.1f:1" \
    $scan_area $core_utilization $blocked_area $core_target $derived_width $derived_height $core_aspect]

# Take the frozen outline
# The derived outline is only compared with it. A starting utilization off the target by more than a row and a
# track of area means that the netlist has moved away from the one the outline was frozen for.
set core_x0 $core_inset_x
set core_y0 $core_inset_south
set core_x1 [expr {$outline_width - $core_inset_x}]
set core_y1 [expr {$outline_height - $core_inset_north}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
foreach {value grid} [list $core_x0 $track_pitch_x $core_x1 $track_pitch_x $core_y0 $track_pitch_y \
    $core_y1 $track_pitch_y $core_height $row_height] {
    if {abs($value / $grid - round($value / $grid)) > 1e-6} {
        error "floorplan: core $core_x0 $core_y0 $core_x1 $core_y1 um is off the row or track grid"
    }
}
set frozen_utilization [expr {$scan_area / ($core_width * $core_height - $blocked_area)}]
set utilization_tolerance [expr {$core_utilization * ($row_height * $core_width + $track_pitch_x * $core_height) \
    / ($core_width * $core_height - $blocked_area)}]
puts [format "floorplan: outline frozen at %.2f x %.2f um, core %.2f x %.2f um inset %.2f, %.2f, %.2f um" \
    $outline_width $outline_height $core_width $core_height $core_inset_x $core_inset_south $core_inset_north]
puts [format "floorplan: starting utilization in the core %.2f%%, target %.1f +- %.2f%%" \
    [expr {100 * $frozen_utilization}] [expr {100 * $core_utilization}] [expr {100 * $utilization_tolerance}]]
if {abs($frozen_utilization - $core_utilization) > $utilization_tolerance} {
    puts [format "floorplan: starting utilization %.2f%% is outside the target, see the plan's sizing section" \
        [expr {100 * $frozen_utilization}]]
}
initialize_floorplan -die_area "0 0 $outline_width $outline_height" \
    -core_area "0 0 $outline_width $outline_height" -site CoreSite

# Lay the rows in the inset core
# The floorplan command starts the rows a whole number of rows from the die origin, and the south inset is
# less than a row, so the rows are laid again from the core's corner, the first one upright as before.
set site [[lindex [$block getRows] 0] getSite]
foreach row [$block getRows] {
    odb::dbRow_destroy $row
}
set site_count [expr {round($core_width * $dbu) / [$site getWidth]}]
set row_count [expr {round($core_height / $row_height)}]
for {set index 0} {$index < $row_count} {incr index} {
    odb::dbRow_create $block ROW_$index $site [expr {round($core_x0 * $dbu)}] \
        [expr {round(($core_y0 + $index * $row_height) * $dbu)}] [expr {$index % 2 ? "MX" : "R0"}] HORIZONTAL \
        $site_count [$site getWidth]
}
$block setCoreArea [odb::new_Rect {*}[lmap value [list $core_x0 $core_y0 $core_x1 $core_y1] {expr {round($value * $dbu)}}]]
puts "floorplan: $row_count rows of $site_count sites from ($core_x0, $core_y0)"

# Make tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers {*}$routing_layers

# Set the columns from west to east
# A pair is a macro turned R90, pins east, facing a macro turned MXR90, pins west, across the channel. Pairs in
# a group stand back to back with their halos touching. Profiles 0 and 1 are set from the west edge, profile 2
# and the tracker pair from the east edge, and the center region takes what is left.
set back_gap [expr {2 * $sram_halo_other}]
set columns {}
set x $core_x0
foreach profile {0 1} {
    foreach slice {0 1 2 3} {
        set inst [dict get $profile_srams $profile $slice]
        set orient [expr {$slice % 2 ? "MXR90" : "R90"}]
        lappend columns [list $inst $x $orient]
        set gap [expr {$slice % 2 ? $back_gap : $sram_channel}]
        set x [snap_up [expr {$x + $macro_width + $gap}] $track_pitch_x]
    }
}
set center_west [expr {[lindex $columns end 1] + $macro_width}]
set x [snap_down [expr {$core_x1 - $macro_width}] $track_pitch_x]
set east_columns {}
foreach {inst orient gap} [list \
    [dict get $profile_srams 2 3] MXR90 $sram_channel \
    [dict get $profile_srams 2 2] R90 $back_gap \
    [dict get $profile_srams 2 1] MXR90 $sram_channel \
    [dict get $profile_srams 2 0] R90 $back_gap \
    $tracker_id MXR90 $sram_channel \
    $tracker_time R90 0.0] {
    set east_columns [linsert $east_columns 0 [list $inst $x $orient]]
    set x [snap_down [expr {$x - $gap - $macro_width}] $track_pitch_x]
}
set center_east [lindex $east_columns 0 1]
set columns [concat $columns $east_columns]
set center_width [expr {$center_east - $center_west}]
if {$center_width < 2 * $sram_halo_other + 100.0} {
    error "floorplan: center region is only $center_width um wide"
}

# Place the macros against the north edge
foreach column $columns {
    lassign $column inst x orient
    set height [expr {[[$inst getMaster] getName] == $sram_wide ? $wide_height : $narrow_height}]
    set y [snap_down [expr {$core_y1 - $height}] $track_pitch_y]
    place_macro -macro_name [$inst getName] -location "$x $y" -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# Keep cells out of the halos
# Rows are cut at the pin-edge halo, and blockages cover the wider halo on the other three sides.
cut_rows -halo_width_x $sram_halo_pin -halo_width_y $sram_halo_other -row_min_width [expr {2 * $sram_halo_other}]
foreach column $columns {
    lassign $column inst x orient
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] / double($dbu)}]
    set y1 [expr {[$box yMin] / double($dbu)}]
    set x2 [expr {[$box xMax] / double($dbu)}]
    set y2 [expr {[$box yMax] / double($dbu)}]
    set west [expr {$orient == "MXR90" ? $sram_halo_pin : $sram_halo_other}]
    set east [expr {$orient == "R90" ? $sram_halo_pin : $sram_halo_other}]
    create_blockage -region [list [expr {max($core_x0, $x1 - $west)}] [expr {$y1 - $sram_halo_other}] \
        [expr {min($core_x1, $x2 + $east)}] $core_y1]
}

# Measure the regions
set band_top $core_y1
foreach column $columns {
    set band_top [expr {min($band_top, [[[lindex $column 0] getBBox] yMin] / double($dbu) - $sram_halo_other)}]
}
set band_height [expr {$band_top - $core_y0}]
set channels {}
for {set index 0} {$index < [llength $columns] - 1} {incr index} {
    lassign [lindex $columns $index] inst x orient
    if {$orient == "R90"} {
        lappend channels [format %.2f [expr {[lindex $columns [expr {$index + 1}] 1] - $x - $macro_width}]]
    }
}
set group_width [expr {[lindex $columns 3 1] + $macro_width - [lindex $columns 0 1]}]
set tracker_width [expr {[lindex $east_columns 1 1] + $macro_width - [lindex $east_columns 0 1]}]
set core_area [expr {$core_width * $core_height}]
set utilization [expr {$cell_area / ($core_area - $blocked_area)}]
set scan_utilization [expr {$scan_area / ($core_area - $blocked_area)}]

# Place the pins
# Every signal pin keeps the shape and place that it had in release 1.0, from the pin table, so that an
# integrator's floorplan stays valid. The capture ports sit at the two ends of the south edge and the host
# link, core clock, reset and scan ports above the middle of the center region.
set pin_file [open [file join $flow_dir $pin_table]]
set pins_placed 0
while {[gets $pin_file line] >= 0} {
    if {[string match "#*" $line]} {
        continue
    }
    lassign $line name layer x1 y1 x2 y2
    if {[$block findBTerm $name] eq "NULL"} {
        error "floorplan: pin table names $name, which the netlist lacks"
    }
    place_pin -pin_name $name -layer $layer -location [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] \
        -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    incr pins_placed
}
close $pin_file
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
        error "floorplan: [$bterm getName] is missing from the pin table"
    }
}
puts "floorplan: $pins_placed pins placed from the pin table"

# Swap the flops for scan flops
scan_swap

# Find the clock mux behind a clock pin
# Buffers between the pin and the mux are followed.
proc clock_mux {port} {
    set net [[$::block findBTerm $port] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[$inst findITerm A0] ne "NULL" && [$inst findITerm A1] ne "NULL"} {
                return $inst
            }
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                set next [[$inst findITerm X] getNet]
            }
        }
        if {$next eq "NULL"} {
            break
        }
        set net $next
    }
    error "floorplan: no clock mux behind $port"
}

# Place each clock mux beside its clock pin
# The mux goes into the row at the pin's edge, right under the pin, and is held there, so that no tree starts
# with a run back from wherever placement would pull it.
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set clock_muxes {}
foreach port {core_clk dn_fclk up_fclk} {
    set mux [clock_mux $port]
    set pin_box [[$block findBTerm $port] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    set mux_width [expr {[[$mux getMaster] getWidth] / double($dbu)}]
    set x [snap_down [expr {$pin_x - $mux_width / 2}] $site_width]
    set nearest ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] > $x * $dbu || [$box xMax] < ($x + $mux_width) * $dbu} {
            continue
        }
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $pin_y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $row]
        }
    }
    set row [lindex $nearest 1]
    $mux setOrient [$row getOrient]
    $mux setLocation [expr {round($x * $dbu)}] [[$row getBBox] yMin]
    $mux setPlacementStatus FIRM
    dict set clock_muxes $port $mux
    puts [format "floorplan: %s placed at (%.2f, %.2f) beside %s" [$mux getName] $x \
        [expr {[[$row getBBox] yMin] / double($dbu)}] $port]
}

# Collect the cells of a forwarded clock domain
# The walk starts at the mux output and passes buffers, inverters and clock gates, so the FIFO storage behind
# its gates is taken with the capture registers. Logic whose outputs reach only cells of the domain is then
# added, which brings the write-side decode and the beat assembly along, and last the gates that read mostly
# from the domain.
proc clock_domain {mux} {
    set cells [dict create]
    set queue [list [[$mux findITerm X] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [dict exists $cells $inst]} {
                continue
            }
            dict set cells $inst 1
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                lappend queue [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
            } elseif {[$inst findITerm GCLK] ne "NULL" && [[$inst findITerm GCLK] getNet] ne "NULL"} {
                lappend queue [[$inst findITerm GCLK] getNet]
            }
        }
    }
    set queue [dict keys $cells]
    while {[llength $queue]} {
        set inst [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
                continue
            }
            foreach source [[$iterm getNet] getITerms] {
                set driver [$source getInst]
                if {![$source isOutputSignal] || [dict exists $cells $driver] || [[$driver getMaster] isBlock]
                    || [string match sg13g2_tie* [[$driver getMaster] getName]]} {
                    continue
                }
                set private 1
                foreach output [$driver getITerms] {
                    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                        continue
                    }
                    if {[llength [[$output getNet] getBTerms]]} {
                        set private 0
                    }
                    foreach load [[$output getNet] getITerms] {
                        if {[$load isInputSignal] && ![dict exists $cells [$load getInst]]} {
                            set private 0
                        }
                    }
                }
                if {$private} {
                    dict set cells $driver 1
                    lappend queue $driver
                }
            }
        }
    }

    # Add the logic that reads the domain
    # A gate with at least half of its inputs driven from the domain joins it. That brings the read multiplexer
    # of the FIFO storage, whose gates each take two storage bits and two read selects, into the fence beside
    # the storage. Left outside, it stands at the fence edge, where the 1,024 storage outputs crowd the routes.
    set queue [dict keys $cells]
    while {[llength $queue]} {
        set inst [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            foreach load [[$output getNet] getITerms] {
                set reader [$load getInst]
                if {![$load isInputSignal] || [dict exists $cells $reader] || [[$reader getMaster] isBlock]
                    || [$reader findITerm CLK] ne "NULL"} {
                    continue
                }
                set inputs 0
                set inside 0
                foreach input [$reader getITerms] {
                    if {![$input isInputSignal] || [$input getNet] eq "NULL" || [[$input getNet] getSigType] ne "SIGNAL"} {
                        continue
                    }
                    incr inputs
                    foreach source [[$input getNet] getITerms] {
                        if {[$source isOutputSignal] && [dict exists $cells [$source getInst]]} {
                            incr inside
                        }
                    }
                }
                if {$inputs && 2 * $inside >= $inputs} {
                    dict set cells $reader 1
                    lappend queue $reader
                }
            }
        }
    }

    # Add the output registers behind the read multiplexer
    # A core register whose data input comes from a gate of the domain is the FIFO output register, which
    # belongs beside the storage. Left outside, the placer pulls it toward the merge, and the multiplexer's
    # output then crosses the strip in the same cycle. Registers fed straight from a register of the domain
    # are synchronizer first stages and stay with their second stages.
    foreach inst [$::block getInsts] {
        set data [$inst findITerm D]
        if {[dict exists $cells $inst] || $data eq "NULL" || [$data getNet] eq "NULL"} {
            continue
        }
        foreach source [[$data getNet] getITerms] {
            set driver [$source getInst]
            if {[$source isOutputSignal] && [dict exists $cells $driver] && [$driver findITerm CLK] eq "NULL"} {
                dict set cells $inst 1
            }
        }
    }
    dict keys $cells
}

# Fence each port's forwarded-clock logic into its corner of the band
# The fence is sized from the domain's cell area at a density that leaves room for its clock tree and
# repairs. It takes the band's height at most and is as wide as the area then needs, starting at the end
# of the strip under the port's pins. It is inclusive, so that clock and repair buffers, which join no
# group, may stand inside it.
set port_density 0.6
set port_fences {}
foreach {name port side} {dn dn_fclk west up up_fclk east} {
    set cells [clock_domain [dict get $clock_muxes $port]]
    set area 0.0
    set registers 0
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"} {
            incr registers
        }
    }
    set fence_area [expr {$area / $port_density}]
    set height [snap_down [expr {min($band_height, sqrt($fence_area))}] $row_height]
    set width [snap_up [expr {$fence_area / $height}] $track_pitch_x]
    set box [expr {$side eq "west" ? [list $core_x0 $core_y0 [expr {$core_x0 + $width}] [expr {$core_y0 + $height}]] \
        : [list [expr {$core_x1 - $width}] $core_y0 $core_x1 [expr {$core_y0 + $height}]]}]
    set region [odb::dbRegion_create $block ${name}_port]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
    set group [odb::dbGroup_create $region ${name}_port]
    foreach inst $cells {
        $group addInst $inst
    }
    dict set port_fences $name [list $box [llength $cells] $registers $area]
    puts [format "floorplan: %s port fence %.2f x %.2f um at x %.2f, %d cells with %d registers, %.0f um2" \
        $name $width $height [lindex $box 0] [llength $cells] $registers $area]
}

# Keep each SRAM unit beside its macros
# An update pipeline or the tracker places its cells only in the channels of its own pairs, from the core's
# south edge up, or from the top of a port fence where one lies below, and the tracker also under its
# shorter macro. The read data registers and the add with forwarding then sit beside their SRAMs and are
# not drawn toward the center by the shared response bus. Other cells may share these areas.
proc unit_region {name boxes cells} {
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $::dbu)}}]
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells {
        $group addInst $inst
    }
    puts "floorplan: [llength $cells] cells of $name kept in [llength $boxes] boxes"
}

# Find the cell that drives a net, through buffers and inverters
proc net_source {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set source "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set source [$iterm getInst]
            }
        }
        if {$source eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[$source getMaster] getName]]} {
            return $source
        }
        set net [[$source findITerm A] getNet]
    }
    return "NULL"
}

# Find the registers on an SRAM's pins
# A register counts if it shares a net with a pin, or drives the gate in front of an input, as the result
# register does through the clearing gate of the write data, with buffers and inverters between them passed
# over. Clock pins and tied pins are left out.
proc sram_registers {macro} {
    set found {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match *CLK [[$iterm getMTerm] getName]]} {
            continue
        }
        set constant 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
                set constant 1
            }
        }
        if {$constant} {
            continue
        }
        set cells [lmap other [$net getITerms] {$other getInst}]
        if {[$iterm isInputSignal]} {
            foreach other [$net getITerms] {
                set gate [$other getInst]
                if {![$other isOutputSignal] || [$gate findITerm CLK] ne "NULL" || [[$gate getMaster] isBlock]} {
                    continue
                }
                foreach input [$gate getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        set source [net_source [$input getNet]]
                        if {$source ne "NULL"} {
                            lappend cells $source
                        }
                    }
                }
            }
        }
        foreach cell $cells {
            if {![[$cell getMaster] isBlock] && [$cell findITerm CLK] ne "NULL"} {
                dict set found $cell 1
            }
        }
    }
    dict keys $found
}
set unit_boxes [dict create]
set channel_macros [dict create]
for {set index 0} {$index < [llength $columns] - 1} {incr index} {
    lassign [lindex $columns $index] inst x orient
    if {$orient != "R90"} {
        continue
    }
    regexp {^(u_[a-z0-9]+)} [$inst getName] -> unit
    set west_x [expr {$x + $macro_width + $sram_halo_pin}]
    set east_x [expr {[lindex $columns [expr {$index + 1}] 1] - $sram_halo_pin}]
    set south $core_y0
    dict for {name fence} $port_fences {
        lassign [lindex $fence 0] x1 y1 x2 y2
        if {$west_x < $x2 && $east_x > $x1} {
            set south [expr {max($south, $y2)}]
        }
    }
    dict lappend unit_boxes $unit [list $west_x $south $east_x $core_y1]
    dict lappend channel_macros $unit [list [list $west_x $south $east_x $core_y1] \
        [list $inst [lindex $columns [expr {$index + 1}] 0]]]
}
set id_box [$tracker_id getBBox]
dict lappend unit_boxes u_tracker [list [expr {[$id_box xMin] / double($dbu) - $sram_halo_pin}] $core_y0 \
    [expr {[$id_box xMax] / double($dbu) + $sram_halo_other}] [expr {[$id_box yMin] / double($dbu) - $sram_halo_other}]]
# Keep each word register in the channel of its own SRAM
# A unit with two channels would otherwise spread the registers of one SRAM over both, and the add and forward
# between them then lands on the macros, from where legalizing drops it into the band. A register tied to the
# SRAMs of one channel only is kept in that channel, and the shared registers (operands, selects, addresses)
# keep the whole unit region. The tracker, with one channel, keeps its region as it is.
dict for {unit boxes} $unit_boxes {
    set bound [dict create]
    if {[dict exists $channel_macros $unit] && [llength [dict get $channel_macros $unit]] > 1} {
        set channel 0
        foreach entry [dict get $channel_macros $unit] {
            lassign $entry box macros
            foreach macro $macros {
                foreach inst [sram_registers $macro] {
                    if {[regexp "^${unit}\\W" [$inst getName]]} {
                        dict lappend bound $inst $channel
                    }
                }
            }
            incr channel
        }
    }
    set shared {}
    set channel_cells [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![regexp "^${unit}\\W" [$inst getName]]} {
            continue
        }
        if {[dict exists $bound $inst] && [llength [lsort -unique [dict get $bound $inst]]] == 1} {
            dict lappend channel_cells [lindex [dict get $bound $inst] 0] $inst
        } else {
            lappend shared $inst
        }
    }
    unit_region $unit $boxes $shared
    dict for {channel cells} $channel_cells {
        unit_region ${unit}_channel$channel [list [lindex [dict get $channel_macros $unit] $channel 0]] $cells
    }
}

# Fence the host output registers under their pins
# The registers that drive host_out_data, host_out_valid and host_in_ready stand at the north end of the
# center region, right under the host pins, so that the output padding and the port buffer drive short wires
# and the response multiplexer's full-cycle path takes the distance instead. The fence is sized from the
# registers' area at the port fences' density and centered under the pins that they drive.
set host_out_registers {}
set host_out_pins {}
foreach bterm [$block getBTerms] {
    if {![regexp {^(host_out_data\[\d+\]|host_out_valid|host_in_ready)$} [$bterm getName]]} {
        continue
    }
    set source [net_source [$bterm getNet]]
    if {$source eq "NULL" || [$source findITerm CLK] eq "NULL"} {
        error "floorplan: no register drives [$bterm getName]"
    }
    lappend host_out_registers $source
    set box [$bterm getBBox]
    lappend host_out_pins [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
set host_out_area 0.0
foreach inst $host_out_registers {
    set master [$inst getMaster]
    set host_out_area [expr {$host_out_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set fence_area [expr {$host_out_area / $port_density}]
set height [snap_up [expr {sqrt($fence_area)}] $row_height]
set width [snap_up [expr {$fence_area / $height}] $track_pitch_x]
set pins_x [expr {([tcl::mathfunc::min {*}$host_out_pins] + [tcl::mathfunc::max {*}$host_out_pins]) / 2}]
set x1 [snap_down [expr {$pins_x - $width / 2}] $track_pitch_x]
set host_out_box [list $x1 [expr {$core_y1 - $height}] [expr {$x1 + $width}] $core_y1]
set region [odb::dbRegion_create $block host_out]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}[lmap value $host_out_box {expr {round($value * $dbu)}}]
set group [odb::dbGroup_create $region host_out]
foreach inst $host_out_registers {
    $group addInst $inst
}
puts [format "floorplan: host output fence %.2f x %.2f um at x %.2f, %d registers, %.0f um2" \
    $width $height $x1 [llength $host_out_registers] $host_out_area]

# Place the spare groups
# Groups go where they leave no logic cell more than the spare reach from one, found by a greedy cover of the
# free rows on a grid, so they follow the standard-cell area and skip the SRAM columns. Each group is placed
# and fixed now, so that the design is placed around it. The cover radius leaves room for the grid step and
# the group's own width within the reach that the coverage check measures.
set spare_reach 150.0
set spare_radius 130.0
set spare_step 15.0
set spare_rows {
    {flop0 sg13g2_sdfrbp_1 flop1 sg13g2_sdfrbp_1 tie_low1 sg13g2_tielo}
    {nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 inv sg13g2_inv_2 mux2 sg13g2_mux2_1 xor2 sg13g2_xor2_1
     a21o sg13g2_a21o_1 buf sg13g2_buf_2 diode0 sg13g2_antennanp diode1 sg13g2_antennanp
     tie_high sg13g2_tiehi tie_low0 sg13g2_tielo}
}
set spare_ties {
    tie_high {nand2/A nand2/B a21o/A1 a21o/A2 a21o/B1 mux2/S xor2/A buf/A}
    tie_low0 {nor2/A nor2/B inv/A mux2/A0 mux2/A1 xor2/B}
    tie_low1 {flop0/D flop1/D}
}

# List the free row spans by row
set row_spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set index [expr {round(([$box yMin] / double($dbu) - $core_y0) / $row_height)}]
    dict lappend row_spans $index [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
}
set blocked_boxes {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}
proc free_span {x1 y1 x2 y2} {
    for {set index [expr {int(floor(($y1 - $::core_y0) / $::row_height + 1e-6))}]} \
        {$index * $::row_height + $::core_y0 < $y2 - 1e-6} {incr index} {
        set inside 0
        if {[dict exists $::row_spans $index]} {
            foreach span [dict get $::row_spans $index] {
                if {$x1 >= [lindex $span 0] - 1e-6 && $x2 <= [lindex $span 1] + 1e-6} {
                    set inside 1
                }
            }
        }
        if {!$inside} {
            return 0
        }
    }
    foreach box $::blocked_boxes {
        lassign $box bx1 by1 bx2 by2
        if {$x1 < $bx2 && $bx1 < $x2 && $y1 < $by2 && $by1 < $y2} {
            return 0
        }
    }
    foreach box $::fixed_boxes {
        lassign $box bx1 by1 bx2 by2
        if {$x1 < $bx2 && $bx1 < $x2 && $y1 < $by2 && $by1 < $y2} {
            return 0
        }
    }
    return 1
}
set fixed_boxes {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM FIXED} && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend fixed_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
    }
}

# Sample the free rows
set points {}
for {set y [expr {$core_y0 + $spare_step / 2}]} {$y < $core_y1} {set y [expr {$y + $spare_step}]} {
    for {set x [expr {$core_x0 + $spare_step / 2}]} {$x < $core_x1} {set x [expr {$x + $spare_step}]} {
        if {[free_span $x $y [expr {$x + 0.01}] [expr {$y + 0.01}]]} {
            lappend points [list $x $y]
        }
    }
}

# Lay a lattice of groups over each standard-cell region
# Each region gets the rows and columns of centres that cover it within the radius with the fewest groups. A
# group's cells reach half its width to either side of its centre, which widens the columns. The band, the
# center region and the SRAM channels are rectangles. Samples that no lattice covers, such as the rows under
# the shorter tracker SRAM, are covered greedily afterwards.
proc lattice {x1 y1 x2 y2 radius reach_x} {
    set width [expr {$x2 - $x1}]
    set height [expr {$y2 - $y1}]
    set best {}
    for {set rows 1} {$rows <= 20} {incr rows} {
        set half [expr {$height / (2.0 * $rows)}]
        if {$half >= $radius} {
            continue
        }
        set columns [expr {int(ceil($width / (2.0 * ($reach_x + sqrt($radius * $radius - $half * $half))) - 1e-9))}]
        if {![llength $best] || $rows * $columns < [lindex $best 0] * [lindex $best 1]} {
            set best [list $rows $columns]
        }
    }
    lassign $best rows columns
    set centres {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend centres [list [expr {$x1 + $width * ($column + 0.5) / $columns}] [expr {$y1 + $height * ($row + 0.5) / $rows}]]
        }
    }
    return $centres
}
set lattice_radius 146.0
set lattice_reach_x 17.0
set centres [lattice $core_x0 $core_y0 $core_x1 $band_top $lattice_radius $lattice_reach_x]
lappend centres {*}[lattice $center_west $band_top $center_east $core_y1 $lattice_radius $lattice_reach_x]
foreach channel_box [concat {*}[dict values $unit_boxes]] {
    lassign $channel_box x1 y1 x2 y2
    if {$y1 < $band_top + 1.0 && $y2 > $band_top + 100.0} {
        lappend centres {*}[lattice $x1 $band_top $x2 $y2 $lattice_radius $lattice_reach_x]
    }
}

# Cover what the lattices leave
proc group_distance {centre x y} {
    lassign $centre centre_x centre_y
    return [expr {hypot(max(0.0, abs($x - $centre_x) - $::lattice_reach_x), $y - $centre_y)}]
}
set lattice_count [llength $centres]
set left_points {}
foreach point $points {
    lassign $point x y
    set inside 0
    foreach centre $centres {
        if {[group_distance $centre $x $y] <= $lattice_radius} {
            set inside 1
            break
        }
    }
    if {!$inside} {
        lappend left_points $point
    }
}
while {[llength $left_points]} {
    set best {}
    foreach point $left_points {
        lassign $point x y
        set count 0
        foreach other $left_points {
            if {[group_distance [list $x $y] {*}$other] <= $spare_radius} {
                incr count
            }
        }
        if {![llength $best] || $count > [lindex $best 0]} {
            set best [list $count $point]
        }
    }
    lassign [lindex $best 1] x y
    lappend centres [list $x $y]
    set left_points [lmap point $left_points {
        expr {[group_distance [list $x $y] {*}$point] <= $spare_radius ? [continue] : $point}
    }]
}
puts "floorplan: [llength $centres] spare groups cover [llength $points] samples of the free rows, [expr {[llength $centres] - $lattice_count}] of them outside the lattices"

# Name the region of a point
proc spare_region {x y} {
    dict for {name fence} $::port_fences {
        lassign [lindex $fence 0] x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            return $name
        }
    }
    if {$y < $::band_top} {
        return band
    }
    if {$x >= $::center_west && $x <= $::center_east} {
        return center
    }
    return channel
}

# Find the clock, clear and scan enable of each spare domain
# A spare flop takes the free-running clock at its domain's mux and the clear that most registers on that clock
# share.
proc common_clear {clock_net} {
    set clears [dict create]
    foreach iterm [$clock_net getITerms] {
        set clear [[$iterm getInst] findITerm RESET_B]
        if {[$iterm isInputSignal] && $clear ne "NULL" && [$clear getNet] ne "NULL"} {
            dict incr clears [[$clear getNet] getName]
        }
    }
    set best ""
    dict for {name count} $clears {
        if {$best eq "" || $count > [dict get $clears $best]} {
            set best $name
        }
    }
    if {$best eq ""} {
        error "floorplan: no cleared register on [$clock_net getName]"
    }
    return [$::block findNet $best]
}
set spare_domains [dict create]
foreach {domain port} {core core_clk dn dn_fclk up up_fclk} {
    set clock_net [[[dict get $clock_muxes $port] findITerm X] getNet]
    dict set spare_domains $domain [list $clock_net [common_clear $clock_net]]
    puts "floorplan: spare flops of $domain on [$clock_net getName], cleared by [[common_clear $clock_net] getName]"
}
set scan_enable [scan_port_net scan_en]

# Make and place each group
set spare_width 0.0
foreach row $spare_rows {
    set width 0.0
    foreach {kind master} $row {
        set width [expr {$width + [[[ord::get_db] findMaster $master] getWidth] / double($dbu)}]
    }
    set spare_width [expr {max($spare_width, $width)}]
}
set spare_height [expr {[llength $spare_rows] * $row_height}]
set spare_groups {}
set region_counts [dict create]
foreach centre $centres {
    lassign $centre x y
    set found {}
    foreach radius {0 1 2 3 4 5 6 8 10 12 15 20} {
        foreach {dx dy} {0 0 1 0 -1 0 0 1 0 -1 1 1 -1 1 1 -1 -1 -1} {
            set x1 [expr {round(($x - $spare_width / 2 + $dx * $radius * 4.0 * $site_width) / $site_width) * $site_width}]
            set row_index [expr {round(($y - $spare_height / 2 + $dy * $radius * $row_height - $core_y0) / $row_height)}]
            set y1 [expr {$core_y0 + $row_index * $row_height}]
            if {[free_span $x1 $y1 [expr {$x1 + $spare_width}] [expr {$y1 + $spare_height}]]} {
                set found [list $x1 $y1 $row_index]
                break
            }
        }
        if {[llength $found]} {
            break
        }
    }
    if {![llength $found]} {
        error "floorplan: no room for a spare group near ($x, $y)"
    }
    lassign $found x1 y1 row_index
    set region [spare_region [expr {$x1 + $spare_width / 2}] [expr {$y1 + $spare_height / 2}]]
    dict incr region_counts $region
    set group [format "spare_%s_%02d" $region [dict get $region_counts $region]]
    set domain [expr {$region in {dn up} ? $region : "core"}]
    lassign [dict get $spare_domains $domain] clock_net clear_net
    set cells [dict create]
    set row_y $y1
    set orient_index $row_index
    foreach row $spare_rows {
        set cell_x $x1
        foreach {kind master_name} $row {
            set master [[ord::get_db] findMaster $master_name]
            set inst [odb::dbInst_create $block $master ${group}_$kind]
            $inst setOrient [expr {$orient_index % 2 ? "MX" : "R0"}]
            $inst setLocation [expr {round($cell_x * $dbu)}] [expr {round($row_y * $dbu)}]
            $inst setPlacementStatus FIRM
            dict set cells $kind $inst
            set cell_x [expr {$cell_x + [$master getWidth] / double($dbu)}]
        }
        set row_y [expr {$row_y + $row_height}]
        incr orient_index
    }

    # Tie the inputs and hook the flops to their domain
    dict for {tie pins} $spare_ties {
        set tie_inst [dict get $cells $tie]
        set net [odb::dbNet_create $block ${group}_[string map {tie_ {}} $tie]]
        [$tie_inst findITerm [expr {[string match tie_high $tie] ? "L_HI" : "L_LO"}]] connect $net
        foreach pin $pins {
            lassign [split $pin /] kind pin_name
            [[dict get $cells $kind] findITerm $pin_name] connect $net
        }
    }
    foreach kind {flop0 flop1} {
        set flop [dict get $cells $kind]
        [$flop findITerm CLK] connect $clock_net
        [$flop findITerm RESET_B] connect $clear_net
        [$flop findITerm SCE] connect $scan_enable
    }

    # Keep the gates and ties from repairs
    # The flops stay free until the clock trees are built, since the tree and scan steps reconnect their pins.
    dict for {kind inst} $cells {
        if {![string match flop* $kind]} {
            $inst setDoNotTouch 1
        }
    }
    foreach net_suffix {high low0 low1} {
        [$block findNet ${group}_$net_suffix] setDoNotTouch 1
    }
    lappend fixed_boxes [list $x1 $y1 [expr {$x1 + $spare_width}] [expr {$y1 + $spare_height}]]
    lappend spare_groups [list $group $x1 $y1 $domain]
}
set spare_area [expr {[llength $spare_groups] * $spare_width * $spare_height}]
set spare_cells [expr {[llength $spare_groups] * ([llength [lindex $spare_rows 0]] + [llength [lindex $spare_rows 1]]) / 2}]
puts [format "floorplan: %d spare groups, %d cells, %.0f um2, by region %s" [llength $spare_groups] $spare_cells \
    $spare_area $region_counts]

# Keep the revision cells
# Each bit's tie-high and tie-low stay, the unused one included, so that a metal fix can move the bit.
set revision_cells 0
foreach inst [$block getInsts] {
    if {[string match *u_revision* [$inst getName]]} {
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
        incr revision_cells
    }
}
if {$revision_cells != 16} {
    error "floorplan: $revision_cells revision cells found, 16 expected"
}

# Write the floorplan report
set report [open $reports/floorplan.rpt w]
puts $report "| size | um |"
puts $report "| --- | --- |"
puts $report [format "| outline, frozen | %.2f x %.2f |" $outline_width $outline_height]
puts $report [format "| core inset west and east, south, north | %.2f, %.2f, %.2f |" $core_inset_x \
    $core_inset_south $core_inset_north]
puts $report [format "| core width | %.2f |" $core_width]
puts $report [format "| core height | %.2f |" $core_height]
puts $report [format "| outline from the target utilization | %.2f x %.2f |" $derived_width $derived_height]
puts $report [format "| aspect | %.3f |" [expr {$core_width / $core_height}]]
puts $report [format "| south band height | %.2f |" $band_height]
puts $report [format "| profile group width | %.2f |" $group_width]
puts $report [format "| tracker pair width | %.2f |" $tracker_width]
puts $report [format "| center region width | %.2f |" $center_width]
puts $report "| channel widths | [join [lsort -unique $channels] {, }] |"
puts $report [format "| pin halo, other halo | %.1f, %.1f |" $sram_halo_pin $sram_halo_other]
puts $report ""
puts $report "| area | um2 |"
puts $report "| --- | --- |"
puts $report [format "| core | %.0f |" $core_area]
puts $report [format "| macros and halos | %.0f |" $blocked_area]
puts $report [format "| core less macros and halos | %.0f |" [expr {$core_area - $blocked_area}]]
puts $report [format "| standard cells, synthesized | %.0f |" $cell_area]
puts $report [format "| standard cells, scan flops | %.0f |" $scan_area]
puts $report [format "| utilization, synthesized | %.1f%% |" [expr {100 * $utilization}]]
puts $report [format "| utilization, scan flops | %.1f%% |" [expr {100 * $scan_utilization}]]
puts $report [format "| utilization target, scan flops | %.1f +- %.2f%% |" [expr {100 * $core_utilization}] \
    [expr {100 * $utilization_tolerance}]]
puts $report [format "| spare groups, %d cells | %.0f |" $spare_cells $spare_area]
puts $report [format "| utilization with spares | %.1f%% |" [expr {100 * ($scan_area + $spare_area) / ($core_area - $blocked_area)}]]
puts $report ""
puts $report "| port fence | x um | y um | cells | registers | cell area um2 | density |"
puts $report "| --- | --- | --- | --- | --- | --- | --- |"
dict for {name fence} $port_fences {
    lassign $fence box cells registers area
    lassign $box x1 y1 x2 y2
    puts $report [format "| %s | %.2f to %.2f | %.2f to %.2f | %d | %d | %.0f | %.1f%% |" $name $x1 $x2 $y1 $y2 \
        $cells $registers $area [expr {100 * $area / (($x2 - $x1) * ($y2 - $y1))}]]
}
close $report
set report [open $reports/floorplan.rpt]
puts [read $report]
close $report

# Write the floorplan
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
