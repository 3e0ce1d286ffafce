# Metal-only fix of a released layout

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/steps.tcl

# Time the clocks as built
set ::clock_tree_built 1
with_output_to_variable sdc_messages {read_sdc -mode func $::env(FLOW_SDC)}
puts $sdc_messages
set_propagated_clock [all_clocks]

# Describe the wiring of a net
# The list holds every path, point, via and patch of the net's wire in the order that the database keeps, each
# point and patch with the layer that it lies on.
proc net_wiring {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set wiring {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
            || $opcode == $odb::dbWireDecoder_SHORT} {
            lappend wiring [list path [[$decoder getLayer] getName]]
        } elseif {$opcode == $odb::dbWireDecoder_POINT} {
            lappend wiring [list point [[$decoder getLayer] getName] {*}[$decoder getPoint]]
        } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
            lappend wiring [list point [[$decoder getLayer] getName] {*}[$decoder getPoint_ext]]
        } elseif {$opcode == $odb::dbWireDecoder_VIA} {
            lappend wiring [list via [[$decoder getVia] getName]]
        } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            lappend wiring [list via [[$decoder getTechVia] getName]]
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
            lappend wiring [list rect [[$decoder getLayer] getName] {*}[$decoder getRect]]
        } else {
            lappend wiring [list opcode $opcode]
        }
    }
    odb::delete_dbWireDecoder $decoder
    return $wiring
}

# Describe every cell and every net's wiring
proc layout_state {} {
    set cells [dict create]
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    set wiring [dict create]
    foreach net [$::block getNets] {
        if {[$net isSpecial]} {
            set boxes 0
            foreach swire [$net getSWires] {
                incr boxes [llength [$swire getWires]]
            }
            dict set wiring [$net getName] [list special $boxes]
        } else {
            dict set wiring [$net getName] [net_wiring $net]
        }
    }
    return [list $cells $wiring]
}

# Commands of the change script
# Each command names the nets and pins that it changes, and every net that gains or loses a pin is routed
# again. The dont_touch marks of the spares, ties and revision cells are lifted for the edit alone.
set touched_nets [dict create]

proc find_instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_metal: no instance $name"
    }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "eco_metal: no net $name"
    }
    return $net
}

proc pin_net {instance pin} {
    set iterm [[find_instance $instance] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco_metal: $instance/$pin is on no net"
    }
    return [[$iterm getNet] getName]
}

proc create_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "eco_metal: net $name exists already"
    }
    odb::dbNet_create $::block $name
    puts "eco_metal: net $name created"
}

proc edit_pin {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set kept_inst [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        set kept_net [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $kept_net
        dict set ::touched_nets [$old getName] 1
    }
    if {$net ne "NULL"} {
        set kept_net [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm connect $net
        $net setDoNotTouch $kept_net
        dict set ::touched_nets [$net getName] 1
    }
    $inst setDoNotTouch $kept_inst
    puts "eco_metal: [$inst getName]/[[$iterm getMTerm] getName] moved from\
        [expr {$old eq "NULL" ? "no net" : [$old getName]}] to [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
}

proc connect_pin {instance pin net_name} {
    set iterm [[find_instance $instance] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco_metal: $instance has no pin $pin"
    }
    edit_pin $iterm [find_net $net_name]
}

proc disconnect_pin {instance pin} {
    set iterm [[find_instance $instance] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco_metal: $instance/$pin is on no net"
    }
    edit_pin $iterm NULL
}

# Output pin of a revision cell, with a net of its own made where it has none
proc revision_output {inst} {
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {[$output getNet] eq "NULL"} {
        set net [odb::dbNet_create $::block [string map {\\ {}} [$inst getName]]_out]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $output connect $net
        $inst setDoNotTouch $kept
        $net setDoNotTouch 1
    }
    return $output
}

# Revision cells of one bit by level
proc revision_cells {bit} {
    set cells [dict create]
    foreach inst [$::block getInsts] {
        if {[regexp {u_revision\W+g_bit\W+(\d+)\W+u_(high|low)$} [$inst getName] -> index level] && $index == $bit} {
            dict set cells $level $inst
        }
    }
    if {[dict size $cells] != 2} {
        error "eco_metal: revision bit $bit has [dict size $cells] tie cells, two expected"
    }
    return $cells
}

# Move a revision bit's loads onto its tie-high or tie-low
proc move_revision_bit {bit level} {
    set cells [revision_cells $bit]
    set from [revision_output [dict get $cells [expr {$level eq "high" ? "low" : "high"}]]]
    set to [revision_output [dict get $cells $level]]
    set loads [lmap iterm [[$from getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {![llength $loads]} {
        error "eco_metal: revision bit $bit is on its tie-$level already"
    }
    foreach iterm $loads {
        edit_pin $iterm [$to getNet]
    }
    dict set ::touched_nets [[$from getNet] getName] 1

    # Open the way into the new cell
    # The release keeps Metal2 off the unused tie cell, for this move alone.
    set box [[$to getInst] getBBox]
    foreach obstruction [$::block getObstructions] {
        set area [$obstruction getBBox]
        if {[[$area getTechLayer] getName] eq "Metal2" && [$area xMin] == [$box xMin] && [$area yMin] == [$box yMin]
            && [$area xMax] == [$box xMax] && [$area yMax] == [$box yMax]} {
            odb::dbObstruction_destroy $obstruction
            puts "eco_metal: Metal2 keep-out over [[$to getInst] getName] taken away"
        }
    }
}

# Read the revision from its tie cells
proc revision_value {} {
    if {![llength [lsearch -all -regexp [lmap inst [$::block getInsts] {$inst getName}] {u_revision\W}]]} {
        return "none, no revision cells"
    }
    set value 0
    for {set bit 0} {$bit < 8} {incr bit} {
        set high [revision_output [dict get [revision_cells $bit] high]]
        set loads [lmap iterm [[$high getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads]} {
            set value [expr {$value | (1 << $bit)}]
        }
    }
    return [format 0x%02X $value]
}

# Connect a spare diode to each net that breaks an antenna rule
# The free diode of a spare group nearest to a load of the net is taken.
proc diode_nets {nets} {
    set faulty {}
    foreach name $nets {
        set net [$::block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL" && [check_antennas -net [$net getName]] > 0} {
            lappend faulty $net
        }
    }
    return $faulty
}

proc connect_diode {net} {
    set best {}
    foreach inst [$::block getInsts] {
        if {![regexp {^spare_\w+_diode\d$} [$inst getName]] || [[$inst findITerm A] getNet] ne "NULL"} {
            continue
        }
        lassign [$inst getLocation] x y
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] load_x load_y
            set distance [expr {abs($x - $load_x) + abs($y - $load_y)}]
            if {![llength $best] || $distance < [lindex $best 0]} {
                set best [list $distance $inst]
            }
        }
    }
    if {![llength $best]} {
        error "eco_metal: no free spare diode for [$net getName]"
    }
    edit_pin [[lindex $best 1] findITerm A] $net
    return [[lindex $best 1] getName]
}

# Count the Metal1 wire of the touched nets
# Vias down to the pins stand on Metal1, but no wire or patch may.
proc metal1_shapes {nets} {
    set shapes 0
    foreach name $nets {
        set net [$::block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set previous {}
        foreach item [net_wiring $net] {
            lassign $item kind layer
            if {$kind eq "point" && $layer eq "Metal1" && [lindex $previous 0] eq "point"
                && [lindex $previous 1] eq "Metal1" && [lrange $previous 2 3] ne [lrange $item 2 3]} {
                puts "eco_metal: [$net getName] has Metal1 wire from [lrange $previous 2 3] to [lrange $item 2 3]"
                incr shapes
            } elseif {$kind eq "rect" && $layer eq "Metal1"} {
                puts "eco_metal: [$net getName] has a Metal1 patch [lrange $item 2 end]"
                incr shapes
            }
            set previous $item
        }
    }
    return $shapes
}

# Describe the fill by layer
proc fill_state {} {
    set fills [dict create]
    foreach fill [$::block getFills] {
        set box [$fill getRect]
        dict set fills [list [[$fill getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
    }
    return $fills
}

# Count the fill shapes that stand too close to the given nets' wires
proc fill_near_wires {nets} {
    set bins [wire_bins $nets]
    set near 0
    foreach fill [$::block getFills] {
        set box [$fill getRect]
        incr near [near_wires $bins [[$fill getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $near
}

# Hold every other net's wiring
# The router moves neighbouring wires to make way, dont_touch or not, so for the routing of the change the
# wiring of every other net is copied into special wiring, which the router keeps as it is. The wires
# themselves are set aside and given back afterwards.
proc hold_nets {} {
    set held {}
    set shape [odb::dbShape]
    foreach net [$::block getNets] {
        set wire [$net getWire]
        if {[dict exists $::touched_nets [$net getName]] || [$net isSpecial] || $wire eq "NULL"} {
            continue
        }
        set special [odb::dbSWire_create $net ROUTED]
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
        }
        odb::delete_dbWireShapeItr $shapes
        $wire detach
        $net setSpecial
        lappend held $net $wire
    }
    return $held
}

proc release_nets {held} {
    foreach {net wire} $held {
        $net destroySWires
        $net clearSpecial
        $wire attach $net
    }
}

# Take the state of the release
set start_time [clock seconds]
lassign [layout_state] release_cells release_wiring
set release_fill [fill_state]
puts "eco_metal: release layout has [dict size $release_cells] cells and [dict size $release_wiring] nets,\
    revision [revision_value]"

# Apply the change
global_route -start_incremental
source $::env(FLOW_CHANGE)
foreach name [dict keys $touched_nets] {
    set wire [[find_net $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco_metal: [dict size $touched_nets] nets touched, revision [revision_value]"

# Route the touched nets
# Vias are kept inside the cells' Metal1 pins, so that Metal1 itself stays as released.
global_route -end_incremental
set held_nets [hold_nets]
puts "eco_metal: wiring of [expr {[llength $held_nets] / 2}] other nets held"

# Route the change around the fill
# The router takes fill for fixed metal and keeps its own spacing from it.
set route_options [list -verbose 1 -via_in_pin_bottom_layer Metal1 -via_in_pin_top_layer Metal1]
set route_drc $reports/eco_metal_route_drc.rpt
detailed_route -output_drc $route_drc {*}$route_options

# Route again with the fill set aside where it leaves no way
# The fill is given back afterwards where it keeps its spacing from the new wires.
set fill_aside {}
set open_nets 0
foreach name [dict keys $touched_nets] {
    set net [find_net $name]
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr open_nets
    }
}
if {[router_violations $route_drc] || $open_nets} {
    puts "eco_metal: [router_violations $route_drc] router violations and $open_nets open nets around the fill,\
        routing again with the fill on Metal2 and above set aside"
    set fill_aside [set_fill_aside]
    global_route -start_incremental
    foreach name [dict keys $touched_nets] {
        set wire [[find_net $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $route_drc {*}$route_options
}

# Give the nets that break an antenna rule a spare diode each
set diodes {}
for {set round 1} {[llength [set faulty [diode_nets [dict keys $touched_nets]]]]} {incr round} {
    if {$round > 3} {
        error "eco_metal: antenna violations left on [lmap net $faulty {$net getName}] after three rounds of diodes"
    }
    global_route -start_incremental
    foreach net $faulty {
        lappend diodes [list [$net getName] [connect_diode $net]]
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc $route_drc {*}$route_options
}
release_nets $held_nets
set route_time [expr {[clock seconds] - $start_time}]

# Take away the fill too close to the new wires
# The fill stage keeps fill further from wires than the router does, so fill that the router kept clear of can
# still stand too close. Fill that was set aside is given back where it keeps its spacing.
set fill_start [clock milliseconds]
set bins [wire_bins [dict keys $touched_nets]]
set fill_taken [dict create]
foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    set box [$fill getRect]
    if {$layer ne "Metal1" && [near_wires $bins $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        dict incr fill_taken $layer
        odb::dbFill_destroy $fill
    }
}
foreach item $fill_aside {
    lassign $item layer x0 y0 x1 y1 opc mask
    if {[near_wires $bins $layer $x0 $y0 $x1 $y1]} {
        dict incr fill_taken $layer
    } else {
        odb::dbFill_create $block $opc $mask [$tech findLayer $layer] $x0 $y0 $x1 $y1
    }
}
set fill_time [expr {round(([clock milliseconds] - $fill_start) / 1000.0)}]
puts "eco_metal: fill taken away in the way of the new wires:\
    [expr {[dict size $fill_taken] ? $fill_taken : "none"}] ($fill_time s)"

# Hold the base layers and every other net
lassign [layout_state] fix_cells fix_wiring
set faults 0
dict for {name cell} $release_cells {
    if {![dict exists $fix_cells $name]} {
        puts "eco_metal: cell $name removed"
        incr faults
    } elseif {[dict get $fix_cells $name] ne $cell} {
        puts "eco_metal: cell $name changed from $cell to [dict get $fix_cells $name]"
        incr faults
    }
}
foreach name [dict keys $fix_cells] {
    if {![dict exists $release_cells $name]} {
        puts "eco_metal: cell $name added"
        incr faults
    }
}
set held 0
dict for {name wiring} $release_wiring {
    if {[dict exists $touched_nets $name]} {
        continue
    }
    if {![dict exists $fix_wiring $name] || [dict get $fix_wiring $name] ne $wiring} {
        puts "eco_metal: wiring of $name changed, though the change does not touch it"
        set after [expr {[dict exists $fix_wiring $name] ? [dict get $fix_wiring $name] : {}}]
        puts "eco_metal: release only: [lrange [lmap item $wiring {expr {$item in $after ? [continue] : $item}}] 0 5]"
        puts "eco_metal: fix only: [lrange [lmap item $after {expr {$item in $wiring ? [continue] : $item}}] 0 5]"
        incr faults
    } else {
        incr held
    }
}
incr faults [metal1_shapes [dict keys $touched_nets]]

# Hold the fill but for what was taken away
set fix_fill [fill_state]
set fill_removed [dict create]
foreach key [dict keys $release_fill] {
    if {![dict exists $fix_fill $key]} {
        dict incr fill_removed [lindex $key 0]
    }
}
foreach key [dict keys $fix_fill] {
    if {![dict exists $release_fill $key]} {
        puts "eco_metal: fill $key added"
        incr faults
    }
}
dict for {layer count} $fill_removed {
    set taken [expr {[dict exists $fill_taken $layer] ? [dict get $fill_taken $layer] : 0}]
    if {$count != $taken} {
        puts "eco_metal: $count fill shapes gone from $layer, $taken of them taken away in the way of the new wires"
        incr faults
    }
}
set fill_near [fill_near_wires [dict keys $touched_nets]]
if {$fill_near} {
    puts "eco_metal: $fill_near fill shapes closer to the touched nets than the fill stage allows"
}

# Count the router's violations, the antennas and the opens
set drc_file $reports/eco_metal_drc.rpt
file delete $drc_file
detailed_route -check_only -output_drc $drc_file
set violations [router_violations $drc_file]
set antennas [check_antennas -report_file $reports/eco_metal_antenna.rpt]
set unrouted [llength [unrouted_nets]]
set touched_antennas 0
foreach name [dict keys $touched_nets] {
    if {[$block findNet $name] ne "NULL" && [[$block findNet $name] getWire] ne "NULL"} {
        incr touched_antennas [check_antennas -net $name]
    }
}

# Write the summary
set report [open $reports/eco_metal.rpt w]
puts $report "| figure | value |"
puts $report "| --- | --- |"
puts $report "| change | [file tail $::env(FLOW_CHANGE)] |"
puts $report "| revision | [revision_value] |"
puts $report "| nets touched | [dict size $touched_nets] |"
puts $report "| spare diodes connected | [llength $diodes] |"
puts $report "| nets held | $held |"
puts $report "| cells, wires or fill changed outside the change, Metal1 wire | $faults |"
dict for {layer rule} $fill_rules {
    set taken [expr {[dict exists $fill_taken $layer] ? [dict get $fill_taken $layer] : 0}]
    puts $report "| fill taken away, $layer | $taken |"
}
puts $report "| fill set aside for routing | [expr {[llength $fill_aside] ? "yes" : "no"}] |"
puts $report "| fill too close to the touched nets | $fill_near |"
puts $report "| router violations | $violations |"
puts $report "| antenna violations, touched nets | $touched_antennas |"
puts $report "| antenna violations, all nets | $antennas |"
puts $report "| unrouted nets | $unrouted |"
puts $report "| edit and routing time s | $route_time |"
puts $report "| fill time s | $fill_time |"
puts $report ""
foreach name [lsort [dict keys $touched_nets]] {
    set net [$block findNet $name]
    set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    puts $report "touched net $name: [join $pins {, }]"
}
foreach diode $diodes {
    puts $report "antenna diode [lindex $diode 1] on [lindex $diode 0]"
}
close $report
print_report $reports/eco_metal.rpt
if {$faults || $fill_near || $violations || $touched_antennas || $antennas || $unrouted} {
    error "eco_metal: the fix is not metal-only or not clean, see $reports/eco_metal.rpt"
}

# Write the fixed design
# The database and DEF are written ahead of extraction, which would drop the router's patches. The
# netlist leaves out the fill cells, which have no signal pins.
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $::env(FLOW_OUTPUT).v

# Count the fill as grounded metal
# The fix's parasitics stand in for the release's in its views, which the final stage extracts with the fill
# grounded. A release without fill has none to count.
if {[llength [$block getFills]]} {
    ground_fill
}

# Extract and time each corner in both modes
add_shift_scenes
extract_corners $::env(FLOW_OUTPUT)
read_shift_constraints
report_slack $reports/eco_metal_slack.rpt
