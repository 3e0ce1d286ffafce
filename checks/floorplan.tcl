# Floorplan and scan check

source [file join [file dirname [info script]] common.tcl]

# Targets
set aspect_target 4.5
set utilization_target 58.0
set utilization_allowance 1.0
set channel_target 90.0
set sram_count 14
set unit_order {u_update0 u_update1 u_tracker u_update2}
set signal_layers {Metal1 Metal5}
set pin_layers {Metal2 Metal4}
set chain_domains {core_clk {0 13} dn_fclk {14 14} up_fclk {15 15}}

# Read the settings, the design and the clocks
# The settings come first, so that a test case can override them.
source [check_file CHECK_SETTINGS]
read_corner slow
read_design
read_sdc [check_file CHECK_SDC]
set floorplan_def [check_file CHECK_FLOORPLAN_DEF]

# Give the routing level of a layer
proc layer_level {name} {
    set layer [$::tech findLayer $name]
    if {$layer == "NULL" || [$layer getType] != "ROUTING"} {
        error "cannot run: $name is no routing layer"
    }
    return [$layer getRoutingLevel]
}

# Give the track step of a layer along x or y
proc track_step {name axis} {
    set grid [$::block findTrackGrid [$::tech findLayer $name]]
    if {$grid == "NULL"} {
        error "cannot run: no tracks on $name"
    }
    set lines [expr {$axis == "x" ? [$grid getGridX] : [$grid getGridY]}]
    if {[llength $lines] < 2} {
        error "cannot run: fewer than two $axis tracks on $name"
    }
    return [um [expr {[lindex $lines 1] - [lindex $lines 0]}]]
}

# Tell whether two boxes overlap by more than half a database unit
proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    set margin [expr {0.5 / $::dbu}]
    return [expr {$ax1 < $bx2 - $margin && $ax2 > $bx1 + $margin && $ay1 < $by2 - $margin && $ay2 > $by1 + $margin}]
}

# Compare the settings with the targets
report_line "## Flow settings"
set rows {}
foreach {name value target} [list \
    core_aspect $core_aspect $aspect_target \
    core_utilization [expr {100.0 * $core_utilization}] $utilization_target \
    sram_channel $sram_channel $channel_target \
    sram_halo_pin $sram_halo_pin $halo_pin \
    sram_halo_other $sram_halo_other $halo_other] {
    set verdict [expr {abs($value - $target) < 1e-6 ? "met" : "missed"}]
    lappend rows [list $name [format %g $value] $target $verdict]
    if {$verdict == "missed"} {
        report_miss "setting $name is [format %g $value], target $target"
    }
}
foreach name [concat $pin_layers_vertical $pin_layers_horizontal] {
    set level [layer_level $name]
    set verdict [expr {$level >= [layer_level [lindex $pin_layers 0]] && $level <= [layer_level [lindex $pin_layers 1]] ? "met" : "missed"}]
    lappend rows [list "pin layer" $name [join $pin_layers " to "] $verdict]
    if {$verdict == "missed"} {
        report_miss "setting names pin layer $name, outside [join $pin_layers { to }]"
    }
}
set verdict [expr {[lsort -stride 2 $scan_domains] eq [lsort -stride 2 $chain_domains] ? "met" : "missed"}]
lappend rows [list scan_domains $scan_domains $chain_domains $verdict]
if {$verdict == "missed"} {
    report_miss "setting scan_domains is {$scan_domains}, target {$chain_domains}"
}
report_table {setting value target verdict} $rows

# Measure the core
report_line "## Core"
lassign [box_um [$block getCoreArea]] core_x1 core_y1 core_x2 core_y2
set core_box [list $core_x1 $core_y1 $core_x2 $core_y2]
set core_width [expr {$core_x2 - $core_x1}]
set core_height [expr {$core_y2 - $core_y1}]
set aspect [expr {$core_width / $core_height}]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set pitch_x [track_step Metal2 x]
set pitch_y [track_step Metal1 y]

# Hold the aspect to the target
# The floorplan rounds the height up to whole rows and the width up to the track pitch, so the aspect may
# stray from the target by one row of height and one track of width.
set aspect_tolerance [expr {($aspect_target * $row_height + $pitch_x) / $core_height}]
report_table {figure value} [list \
    [list "core width um" [fixed $core_width]] \
    [list "core height um" [fixed $core_height]] \
    [list "row height um" [fixed $row_height]] \
    [list "track pitch x, y um" "[fixed $pitch_x] [fixed $pitch_y]"] \
    [list "aspect" [fixed $aspect 4]] \
    [list "aspect target" "$aspect_target +- [fixed $aspect_tolerance 4]"]]
if {abs($aspect - $aspect_target) > $aspect_tolerance} {
    report_miss "core aspect [fixed $aspect 4], target $aspect_target +- [fixed $aspect_tolerance 4]"
}

# Hold the outline to the frozen one and the core to its inset
lassign [box_um [$block getDieArea]] die_x1 die_y1 die_x2 die_y2
set inset [list [expr {$core_x1 - $die_x1}] [expr {$core_y1 - $die_y1}] [expr {$die_x2 - $core_x2}] \
    [expr {$die_y2 - $core_y2}]]
set inset_target [list $core_inset_x $core_inset_south $core_inset_x $core_inset_north]
report_table {figure value} [list \
    [list "die um" "[fixed [expr {$die_x2 - $die_x1}]] x [fixed [expr {$die_y2 - $die_y1}]]"] \
    [list "frozen outline um" "[fixed $outline_width] x [fixed $outline_height]"] \
    [list "core inset west, south, east, north um" [join [lmap value $inset {fixed $value}] ", "]] \
    [list "core inset target um" [join [lmap value $inset_target {fixed $value}] ", "]]]
if {abs($die_x2 - $die_x1 - $outline_width) > 1e-3 || abs($die_y2 - $die_y1 - $outline_height) > 1e-3} {
    report_miss "die [fixed [expr {$die_x2 - $die_x1}]] x [fixed [expr {$die_y2 - $die_y1}]] um,\
        frozen at $outline_width x $outline_height um"
}
foreach value $inset target $inset_target {
    if {abs($value - $target) > 1e-3} {
        report_miss "core inset [join [lmap value $inset {fixed $value}] {, }] um, target\
            [join [lmap value $inset_target {fixed $value}] {, }] um"
        break
    }
}

# Find the macros and their halos
set srams [find_srams]
set halos [lmap sram $srams {dict get $sram halo}]
set free_area [expr {$core_width * $core_height - [union_area $halos $core_box]}]

# Count the cells of the floorplan stage
# The floorplan DEF lists every instance once in COMPONENTS, one line each, with its placement on lines of
# its own that begin with a plus. Spare cells and pin diodes are not the design's own and are left out here.
set added_pattern {^(spare_|pin_diode_)}
set masters [dict create]
set expected -1
set found 0
set section before
set file [open $floorplan_def]
while {[gets $file line] >= 0} {
    if {$section == "before"} {
        if {[regexp {^COMPONENTS\s+([0-9]+)\s*;} $line -> expected]} {
            set section inside
        }
        continue
    }
    if {[regexp {^END COMPONENTS} $line]} {
        set section after
        break
    }
    if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master_name]} {
        if {![regexp $added_pattern $name]} {
            dict incr masters $master_name
        }
        incr found
    } elseif {![regexp {^\s*(\+.*)?$} $line]} {
        close $file
        error "cannot run: unparsed line in the COMPONENTS of $floorplan_def: $line"
    }
}
close $file
if {$section != "after" || $found != $expected} {
    error "cannot run: $floorplan_def has no complete COMPONENTS section ($found of $expected)"
}

# Sum the cell area as synthesized and with scan flops
# The core is sized from the cells that the placer receives, every flop already counted as its scan twin,
# so the starting utilization takes the scan area. The area as synthesized is printed beside it.
set plain_of [dict create]
dict for {plain scan} $scan_twins {
    dict set plain_of $scan $plain
}
set synthesized_area 0.0
set scan_area 0.0
dict for {master_name count} $masters {
    set master [[ord::get_db] findMaster $master_name]
    if {$master == "NULL"} {
        error "cannot run: no master $master_name"
    }
    if {![counted_master $master]} {
        continue
    }
    set area [expr {$count * [um [$master getWidth]] * [um [$master getHeight]]}]
    set scan_area [expr {$scan_area + $area}]
    if {[dict exists $plain_of $master_name]} {
        set plain [[ord::get_db] findMaster [dict get $plain_of $master_name]]
        set area [expr {$count * [um [$plain getWidth]] * [um [$plain getHeight]]}]
    }
    set synthesized_area [expr {$synthesized_area + $area}]
}

# Sum the placed cell area, with the spares and pin diodes apart
set placed_area 0.0
set added [dict create spare_ {0 0.0} pin_diode_ {0 0.0}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![counted_master $master]} {
        continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set placed_area [expr {$placed_area + $area}]
    if {[regexp $added_pattern [$inst getName] -> prefix]} {
        lassign [dict get $added $prefix] count sum
        dict set added $prefix [list [incr count] [expr {$sum + $area}]]
    }
}
lassign [dict get $added spare_] spare_count spare_area
lassign [dict get $added pin_diode_] diode_count diode_area
set input_bits 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] == "INPUT" && [$bterm getSigType] ni {POWER GROUND}} {
        incr input_bits
    }
}
set total_area [expr {$scan_area + $spare_area + $diode_area}]

# Hold the starting utilization to the target
# At RTL freeze, rounding the core up by a row and a track moved the utilization by at most the share of that
# strip. The outline has been frozen since, so a later RTL change moves the utilization inside it. Such a move
# beyond the rounding tolerance is printed, and one beyond the allowance after freeze is a miss.
report_line "## Utilization"
set utilization [expr {100.0 * $scan_area / $free_area}]
set utilization_tolerance [expr {$utilization_target * ($row_height * $core_width + $pitch_x * $core_height) / $free_area}]
report_table {figure value} [list \
    [list "core area um2" [fixed [expr {$core_width * $core_height}] 0]] \
    [list "core less macros and halos um2" [fixed $free_area 0]] \
    [list "cells as synthesized um2" [fixed $synthesized_area 0]] \
    [list "cells with scan flops um2" [fixed $scan_area 0]] \
    [list "cells placed um2" [fixed $placed_area 0]] \
    [list "spare cells placed um2" "[fixed $spare_area 0] ($spare_count cells)"] \
    [list "pin diodes placed um2" "[fixed $diode_area 0] ($diode_count diodes, $input_bits signal input bits)"] \
    [list "cells with scan flops, spares and pin diodes um2" [fixed $total_area 0]] \
    [list "starting utilization in the core, scan flops" "[fixed $utilization 2]%"] \
    [list "utilization with spares and pin diodes" "[fixed [expr {100.0 * $total_area / $free_area}] 2]%"] \
    [list "starting utilization target at freeze" "$utilization_target +- [fixed $utilization_tolerance 2]%"] \
    [list "allowance after freeze" "$utilization_target +- [fixed $utilization_allowance 2]%"] \
    [list "utilization as synthesized" "[fixed [expr {100.0 * $synthesized_area / $free_area}] 1]%"] \
    [list "utilization placed" "[fixed [expr {100.0 * $placed_area / $free_area}] 1]%"]]
if {abs($utilization - $utilization_target) > $utilization_allowance} {
    report_miss "starting utilization [fixed $utilization 2]%, target $utilization_target +- [fixed $utilization_allowance 2]% after freeze"
} elseif {abs($utilization - $utilization_target) > $utilization_tolerance} {
    report_line "Note: the starting utilization has moved [fixed [expr {$utilization - $utilization_target}] 2] points from the target since freeze."
}

# Check the macros
report_line "## Macros"
if {[llength $srams] != $sram_count} {
    report_miss "[llength $srams] macros, target $sram_count"
}
set rows {}
set units {}
for {set index 0} {$index < [llength $srams]} {incr index} {
    set sram [lindex $srams $index]
    lassign [dict get $sram box] x1 y1 x2 y2
    set name [dict get $sram name]
    set pin_edge [dict get $sram pin_edge]
    lappend units [dict get $sram unit]
    if {$y2 - $y1 <= $x2 - $x1} {
        report_miss "$name lies flat ([dict get $sram orient])"
    }
    if {$core_y2 - $y2 > $pitch_y} {
        report_miss "$name stands [fixed [expr {$core_y2 - $y2}]] um below the north core edge"
    }

    # Find the partner across the channel
    set partner ""
    set channel ""
    if {$pin_edge == "east" && $index + 1 < [llength $srams]} {
        set partner [lindex $srams $index+1]
        set channel [expr {[lindex [dict get $partner box] 0] - $x2}]
        set facing west
    } elseif {$pin_edge == "west" && $index > 0} {
        set partner [lindex $srams $index-1]
        set channel [expr {$x1 - [lindex [dict get $partner box] 2]}]
        set facing east
    }
    if {$partner == ""} {
        report_miss "$name has its pins on the $pin_edge edge, facing no macro"
        lappend rows [list $name [dict get $sram orient] [fixed $x1] [fixed $y1] $pin_edge - -]
        continue
    }
    if {[dict get $partner pin_edge] != $facing} {
        report_miss "$name faces [dict get $partner name], whose pins are on its [dict get $partner pin_edge] edge"
    }
    if {[dict get $partner unit] != [dict get $sram unit]} {
        report_miss "$name faces [dict get $partner name] of another unit"
    }
    if {$channel < $channel_target - 1e-6 || $channel > $channel_target + $pitch_x + 1e-6} {
        report_miss "$name faces [dict get $partner name] across [fixed $channel] um, target $channel_target to [fixed [expr {$channel_target + $pitch_x}]]"
    }
    lappend rows [list $name [dict get $sram orient] [fixed $x1] [fixed $y1] $pin_edge [dict get $partner name] [fixed $channel]]
}
report_table {macro orientation "x um" "y um" "pin edge" partner "channel um"} $rows

# Check the order of the units from west to east
# The center region is the widest gap between columns and must lie between profile 1 and the tracker pair.
set order {}
foreach unit $units {
    if {[lindex $order end] != $unit} {
        lappend order $unit
    }
}
if {$order != $unit_order} {
    report_miss "units from west to east are {$order}, target {$unit_order}"
}
set widest 0.0
set center_west 0.0
set center_east 0.0
for {set index 0} {$index < [llength $srams] - 1} {incr index} {
    set gap [expr {[lindex [dict get [lindex $srams $index+1] box] 0] - [lindex [dict get [lindex $srams $index] box] 2]}]
    if {$gap > $widest} {
        set widest $gap
        set center_west [lindex [dict get [lindex $srams $index] box] 2]
        set center_east [lindex [dict get [lindex $srams $index+1] box] 0]
        set center_units [list [dict get [lindex $srams $index] unit] [dict get [lindex $srams $index+1] unit]]
    }
}
report_line "center region: x [fixed $center_west] to [fixed $center_east] um, between $center_units"
if {$center_units != [lrange $unit_order 1 2]} {
    report_miss "center region lies between $center_units"
}
report_line

# Check that no cell enters a halo
report_line "## Halos"
set halo_bottom [tcl::mathfunc::min {*}[lmap halo $halos {lindex $halo 1}]]
set intruders 0
set checked 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![counted_master $master]} {
        continue
    }
    incr checked
    set box [box_um [$inst getBBox]]
    if {[lindex $box 3] <= $halo_bottom} {
        continue
    }
    foreach sram $srams {
        if {[overlaps $box [dict get $sram halo]]} {
            incr intruders
            if {$intruders <= 10} {
                report_line "[$inst getName] at [fixed [lindex $box 0]] [fixed [lindex $box 1]] is inside the halo of [dict get $sram name]"
            }
            break
        }
    }
}
report_line "$checked cells checked against halos of $halo_pin um on the pin edge and $halo_other um elsewhere, $intruders inside"
if {$intruders} {
    report_miss "$intruders cells inside macro halos"
}
report_line

# Find the side and place of each pin
report_line "## Pins"
lassign [box_um [$block getDieArea]] die_x1 die_y1 die_x2 die_y2
set profile0_east [tcl::mathfunc::max {*}[lmap sram $srams {expr {[dict get $sram unit] == "u_update0" ? [lindex [dict get $sram box] 2] : -1e9}}]]
set profile2_west [tcl::mathfunc::min {*}[lmap sram $srams {expr {[dict get $sram unit] == "u_update2" ? [lindex [dict get $sram box] 0] : 1e9}}]]
set places [list \
    {^dn_} "dn_*" south $die_x1 $profile0_east "west end of the south edge" \
    {^up_} "up_*" south $profile2_west $die_x2 "east end of the south edge" \
    {^(host_|core_clk$|core_rst_n$|scan_)} "host_*, core_clk, core_rst_n, scan_*" north $center_west $center_east \
    "middle of the north edge"]
set pin_min_level [layer_level [lindex $pin_layers 0]]
set pin_max_level [layer_level [lindex $pin_layers 1]]
set rows {}
set misplaced 0
set layer_faults 0
set supply_pins 0
array unset group_count
array unset group_layers
array unset group_span
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        incr supply_pins
        continue
    }
    set group ""
    foreach {pattern label side west east where} $places {
        if {[regexp $pattern $name]} {
            set group $pattern
            break
        }
    }
    if {$group == ""} {
        report_miss "port $name has no stated place"
        continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes $box
        }
    }
    if {![llength $boxes]} {
        report_miss "port $name has no pin shape"
        continue
    }
    foreach box $boxes {
        lassign [box_um $box] x1 y1 x2 y2
        set layer_object [$box getTechLayer]
        set layer [$layer_object getName]
        set level [expr {[$layer_object getType] == "ROUTING" ? [$layer_object getRoutingLevel] : 0}]
        if {$level < $pin_min_level || $level > $pin_max_level} {
            incr layer_faults
            report_miss "port $name has a pin on $layer"
        }
        set on_side [expr {$side == "south" ? $y1 - $die_y1 < 1e-3 : $die_y2 - $y2 < 1e-3}]
        if {!$on_side || $x1 < $west - 1e-3 || $x2 > $east + 1e-3} {
            incr misplaced
            report_miss "port $name at [fixed $x1] [fixed $y1] is not at the $where (x [fixed $west] to [fixed $east])"
        }
        incr group_count($group)
        lappend group_layers($group) $layer
        lappend group_span($group) $x1 $x2
    }
}
foreach {pattern label side west east where} $places {
    if {![info exists group_count($pattern)]} {
        report_miss "no port matches $label"
        continue
    }
    lappend rows [list $label $group_count($pattern) $where "[fixed $west] to [fixed $east]" \
        "[fixed [tcl::mathfunc::min {*}$group_span($pattern)]] to [fixed [tcl::mathfunc::max {*}$group_span($pattern)]]" \
        [join [lsort -unique $group_layers($pattern)] " "]]
}
report_table {ports "pin shapes" place "allowed x um" "used x um" layers} $rows
report_line "$misplaced pin shapes misplaced, $layer_faults on layers outside [join $pin_layers { to }], $supply_pins supply ports aside"

# Hold each pin to the frozen pin table
set table_name [file join [file dirname $::env(CHECK_SETTINGS)] $pin_table]
set table_file [open $table_name]
set frozen [dict create]
while {[gets $table_file line] >= 0} {
    if {![string match "#*" $line]} {
        if {[llength $line] != 6} {
            error "cannot run: unparsed line in $table_name: $line"
        }
        dict set frozen [lindex $line 0] [lrange $line 1 end]
    }
}
close $table_file
set moved_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [concat [[$box getTechLayer] getName] [lmap value [box_um $box] {format %.3f $value}]]
        }
    }
    if {![dict exists $frozen $name]} {
        incr moved_pins
        report_miss "port $name is missing from the pin table"
        continue
    }
    lassign [dict get $frozen $name] layer x1 y1 x2 y2
    set expected [concat $layer [lmap value [list $x1 $y1 $x2 $y2] {format %.3f $value}]]
    if {$shapes ne [list $expected]} {
        incr moved_pins
        report_miss "port $name has [join $shapes {, }], the pin table gives $expected"
    }
    dict unset frozen $name
}
foreach name [dict keys $frozen] {
    incr moved_pins
    report_miss "pin table names $name, which the design lacks"
}
report_line "$moved_pins pins differ from the frozen pin table $table_name"
report_line

# Check the routing layers and TopMetal2
# Signal wires are left to the GDS check, which sees every layer after routing.
report_line "## Layers"
set low [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set high [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
report_line "signal routing layers: $low to $high, target [join $signal_layers { to }]"
if {[layer_level $low] < [layer_level [lindex $signal_layers 0]] || [layer_level $high] > [layer_level [lindex $signal_layers 1]]} {
    report_miss "signals may be routed on $low to $high"
}
set top_shapes 0
set top_layer [$tech findLayer TopMetal2]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                set via [$wire getBlockVia]
                if {$via == "NULL"} {
                    set via [$wire getTechVia]
                }
                set layer [$via getTopLayer]
            } else {
                set layer [$wire getTechLayer]
            }
            if {$layer == $top_layer} {
                incr top_shapes
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] == $top_layer} {
                incr top_shapes
                report_miss "port [$bterm getName] has a pin on TopMetal2"
            }
        }
    }
}
report_line "grid shapes and pins on TopMetal2: $top_shapes"
if {$top_shapes} {
    report_miss "$top_shapes shapes on TopMetal2"
}
report_line

# Tell which clocks reach each register
report_line "## Scan chains"
set register_clocks [dict create]
foreach clock [all_clocks] {
    foreach cell [all_registers -cells -clock $clock] {
        dict lappend register_clocks [get_full_name $cell] [get_name $clock]
    }
}
proc clocks_of {inst} {
    set name [timer_name [$inst getName]]
    if {![dict exists $::register_clocks $name]} {
        return {}
    }
    return [lsort -unique [dict get $::register_clocks $name]]
}

# Find the scan inputs and output ports that a net reaches through buffers and inverters
proc chain_sinks {net} {
    set sinks {}
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match "scan_out*" [$bterm getName]]} {
                lappend sinks [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] == "SCD"} {
                lappend sinks [list flop $inst]
            } elseif {[passes_data [$inst getMaster]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $sinks
}

# Tell whether a flop is the first stage of a synchronizer
# A first stage is found by its register name in the synchronizer wrappers, or by a data input that only
# registers of other clocks reach. A FIFO word register also takes data from another clock, but through a mux
# that its own read pointer steers, so it is no first stage.
proc first_stage {inst} {
    set reasons {}
    if {[regexp {(^|\.)stage1(\$|\\?\[|$)} [$inst getName]]} {
        lappend reasons "named stage1"
    }
    set own [clocks_of $inst]
    set data [get_pins -quiet "[$inst getName]/D"]
    if {$data != ""} {
        set foreign {}
        set local 0
        foreach start [get_fanin -to $data -startpoints_only -flat] {
            if {[catch {get_property $start is_register_clock} is_clock] || !$is_clock} {
                incr local
                continue
            }
            foreach clock [get_property $start clocks] {
                if {[get_name $clock] in $own} {
                    incr local
                } else {
                    lappend foreign [get_name $clock]
                }
            }
        }
        if {[llength $foreign] && !$local} {
            lappend reasons "data only from [join [lsort -unique $foreign] { }]"
        }
    }
    return $reasons
}

# Count the scan flops
set scan_flops [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] != "NULL"} {
        dict set scan_flops $inst 0
    }
}
report_line "[dict size $scan_flops] scan flops"

# Trace each chain from its input to its output
set rows {}
set on_chains 0
dict for {domain range} $chain_domains {
    for {set chain [lindex $range 0]} {$chain <= [lindex $range 1]} {incr chain} {
        set input [$block findBTerm "scan_in\[$chain\]"]
        if {$input == "NULL" || [$input getNet] == "NULL"} {
            report_miss "chain $chain has no connected scan_in\[$chain\]"
            continue
        }
        set net [$input getNet]
        set flops {}
        set ending ""
        while {1} {
            set sinks [chain_sinks $net]
            if {[llength $sinks] != 1} {
                set after [expr {[llength $flops] ? [[lindex $flops end] getName] : "scan_in\[$chain\]"}]
                report_miss "chain $chain reaches [llength $sinks] scan inputs or ports after $after"
                break
            }
            lassign [lindex $sinks 0] kind object
            if {$kind == "port"} {
                set ending $object
                break
            }
            if {[dict get $scan_flops $object]} {
                report_miss "chain $chain meets [$object getName] a second time"
                break
            }
            dict set scan_flops $object 1
            lappend flops $object
            set net "NULL"
            foreach iterm [$object getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
                    set net [$iterm getNet]
                }
            }
            if {$net == "NULL"} {
                report_miss "chain $chain stops at [$object getName], whose output is open"
                break
            }
        }
        incr on_chains [llength $flops]
        if {$ending != "scan_out\[$chain\]"} {
            report_miss "chain $chain ends at [expr {$ending == "" ? "no port" : $ending}]"
        }

        # Collect the clocks of the chain
        set clocks {}
        foreach inst $flops {
            set clocks [lsort -unique [concat $clocks [clocks_of $inst]]]
        }
        if {$clocks != [list $domain]} {
            report_miss "chain $chain holds flops of {$clocks}, target $domain"
        }

        # Check the last flop
        set last "-"
        set end_check "-"
        if {[llength $flops]} {
            set last [[lindex $flops end] getName]
            set reasons [first_stage [lindex $flops end]]
            set end_check [expr {[llength $reasons] ? "first stage: [join $reasons {, }]" : "not a first stage"}]
            if {[llength $reasons]} {
                report_miss "chain $chain ends on synchronizer first stage $last ([join $reasons {, }])"
            }
        }
        lappend rows [list $chain [join $clocks " "] [llength $flops] $ending $last $end_check]
    }
}
report_table {chain clocks flops output "last flop" "last flop check"} $rows
set missing [expr {[dict size $scan_flops] - $on_chains}]
report_line "$on_chains of [dict size $scan_flops] scan flops on the chains"
if {$missing} {
    report_miss "$missing scan flops are on no chain"
}

check_finish check-floorplan
