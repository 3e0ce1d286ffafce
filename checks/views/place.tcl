# Chip floorplan from the block's abstract

source [file join [file dirname [info script]] .. common.tcl]

# Plan of the block
# The capture pins must lie within their port's fenced corner, 480 um from each end of the south edge. The
# north pins must lie above the center region, which begins after the 1.44 um core inset, two profile groups
# of 1079.93 um and their two 10 um halos, and is 799.27 um wide. The supply straps cover every row and end
# inside the outline, at most 2.10 um (the larger core inset) from the north and south edges.
set outline {4612.32 1028.16}
set capture_corner 480.0
set center_west [expr {1.44 + 2 * 1079.93 + 2 * 10.0}]
set center_east [expr {$center_west + 799.27}]
set pin_layers {Metal2 Metal4}
set supply_layer TopMetal1
set chip_layer TopMetal2
set strap_width 4.0
set strap_pitch 40.0
set strap_pull_in 2.0
set strap_end 2.10
set margin 50.0

# Long chip wire to one capture input
# The wire runs 600 um on Metal3, about three times the length that breaks the kit's ratio behind one buffer
# input without a diode. VIEWS_ANTENNA_PIN may name its input, which is otherwise chosen below.
set antenna_run 600.0
set antenna_layer Metal3
set places [list \
    {^dn_} "dn_*" south 0.0 $capture_corner "west end of the south edge" \
    {^up_} "up_*" south [expr {[lindex $outline 0] - $capture_corner}] [lindex $outline 0] \
    "east end of the south edge" \
    {^(host_|core_clk$|core_rst_n$|scan_)} "host_*, core_clk, core_rst_n, scan_*" north $center_west $center_east \
    "middle of the north edge"]

# Read the kit, the views and the chip
set views [check_setting VIEWS_FOLDER]
set lef [file join $views ste.lef]
set model [file join $views ste_typ.lib]
set netlist [file join $views ste.v]
foreach file [list $lef $model $netlist] {
    if {![file isfile $file]} {
        error "cannot run: no view $file"
    }
}
puts "check-views: placing $lef"
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $model
read_verilog [check_file VIEWS_CHIP]
link_design ste_chip
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Make the chip and place the block
# The chip leaves a margin round the block, and the block is placed unturned with its origin on the margin.
set inst [$block findInst u_ste]
if {$inst == "NULL"} {
    error "cannot run: the chip has no block instance u_ste"
}
set master [$inst getMaster]
set width [um [$master getWidth]]
set height [um [$master getHeight]]
initialize_floorplan -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] -site CoreSite
$inst setOrient R0
$inst setOrigin [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}]
$inst setPlacementStatus FIRM
lassign [box_um [$inst getBBox]] block_x1 block_y1 block_x2 block_y2
report_line "## Placement"
report_line "abstract: $lef"
report_line [format "block u_ste placed at %.2f %.2f um, R0, in a chip of %.2f x %.2f um" $block_x1 $block_y1 \
    [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
report_line

# Check the size against the frozen outline
set rows {}
foreach name {width height} value [list $width $height] target $outline {
    set verdict [expr {abs($value - $target) < 0.001 ? "met" : "missed"}]
    lappend rows [list $name [fixed $value] [fixed $target] $verdict]
    if {$verdict == "missed"} {
        report_miss "block $name [fixed $value] um, outline [fixed $target] um"
    }
}
report_table {figure "abstract um" "outline um" verdict} $rows

# Check that the views name the same ports
# The abstract's signal pins, the model's pins and the netlist's ports must be the same bits.
set lef_ports {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        lappend lef_ports [$mterm getName]
    }
}
set model_ports {}
foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND} && [$iterm getNet] != "NULL"} {
        lappend model_ports [$mterm getName]
    }
}
set file [open $netlist]
set header ""
while {[gets $file line] >= 0} {
    append header " $line"
    if {[string first ";" $line] >= 0} {
        break
    }
}
close $file
set netlist_ports {}
if {![regexp {module\s+ste\s*\(([^)]*)\)} $header -> port_list]} {
    error "cannot run: no module ste in $netlist"
}
set file [open $netlist]
set text [read $file]
close $file
foreach name [split [string map {" " "" "\t" ""} $port_list] ","] {
    if {[regexp "\\n\\s*(input|output|inout)\\s+\\\[(\\d+):(\\d+)\\\]\\s+[string map {[ \\[ ] \\]} $name]\\s*;" \
        $text -> direction high low]} {
        for {set bit $low} {$bit <= $high} {incr bit} {
            lappend netlist_ports "$name\[$bit\]"
        }
    } else {
        lappend netlist_ports $name
    }
}
set rows {}
foreach {view ports} [list abstract $lef_ports "chip netlist" $model_ports "block netlist" $netlist_ports] {
    set missing {}
    foreach port $lef_ports {
        if {$port ni $ports} {
            lappend missing $port
        }
    }
    set extra {}
    foreach port $ports {
        if {$port ni $lef_ports} {
            lappend extra $port
        }
    }
    lappend rows [list $view [llength $ports] [llength $missing] [llength $extra]]
    foreach port [concat $missing $extra] {
        report_miss "$view and abstract differ on port $port"
    }
}
report_table {view "signal ports" "missing from it" "not in abstract"} $rows

# Find the side, place and layer of each signal pin
# Pin shapes count from the block's origin, and the block is placed unturned.
report_line "## Pins"
set rows {}
set misplaced 0
foreach {pattern label side west east where} $places {
    set count 0
    set used_west 1e9
    set used_east -1e9
    set layers {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        if {[$mterm getSigType] in {POWER GROUND} || ![regexp $pattern $name]} {
            continue
        }
        incr count
        set shapes 0
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                incr shapes
                set layer [[$box getTechLayer] getName]
                set x1 [um [$box xMin]]
                set x2 [um [$box xMax]]
                set y1 [um [$box yMin]]
                set y2 [um [$box yMax]]
                dict set layers $layer 1
                set used_west [expr {min($used_west, $x1)}]
                set used_east [expr {max($used_east, $x2)}]
                if {$layer ni $pin_layers} {
                    incr misplaced
                    report_miss "pin $name is on $layer, not on [join $pin_layers { or }]"
                }
                set on_side [expr {$side == "south" ? $y1 < 0.001 : $y2 > $height - 0.001}]
                if {!$on_side || $x1 < $west - 0.001 || $x2 > $east + 0.001} {
                    incr misplaced
                    report_miss [format "pin %s at %.2f to %.2f um, %.2f to %.2f um up, is off the %s (%.2f to %.2f um)" \
                        $name $x1 $x2 $y1 $y2 $where $west $east]
                }
            }
        }
        if {!$shapes} {
            incr misplaced
            report_miss "pin $name has no shape"
        }
    }
    if {!$count} {
        report_miss "no pin matches $label"
        continue
    }
    lappend rows [list $label $count $side "[fixed $west] to [fixed $east]" \
        "[fixed $used_west] to [fixed $used_east]" [join [lsort [dict keys $layers]] ", "]]
}
foreach port $lef_ports {
    set known 0
    foreach {pattern label side west east where} $places {
        if {[regexp $pattern $port]} {
            set known 1
        }
    }
    if {!$known} {
        report_miss "pin $port has no planned place"
    }
}
report_table {pins count edge "planned x um" "used x um" layers} $rows
report_line "$misplaced pin shapes off their planned edge, span or layer"
report_line

# Check the supply pins
# Each supply is a set of TopMetal1 straps, 4 um wide and 40 um apart, over the rows of the core.
report_line "## Supply"
set rows {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
    }
    set name [$mterm getName]
    set starts {}
    set faults 0
    set other_layers {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            lassign [box_um $box] x1 y1 x2 y2
            if {$layer != $supply_layer} {
                incr faults
                dict incr other_layers $layer
                continue
            }
            if {abs(($x2 - $x1) - $strap_width) > 0.001 || $y1 < -0.001 || $y1 > $strap_end + 0.001
                || $y2 > $height + 0.001 || $y2 < $height - $strap_end - 0.001} {
                incr faults
                report_miss [format "supply pin %s strap at %.2f %.2f %.2f %.2f um is no %.0f um strap over the rows" \
                    $name $x1 $y1 $x2 $y2 $strap_width]
            }
            lappend starts $x1
        }
    }
    dict for {layer count} $other_layers {
        report_miss "supply pin $name has $count shapes on $layer"
    }
    # The east-most strap may stand closer, pulled in to keep half a spacing from the east edge
    set starts [lsort -real $starts]
    set pitches {}
    set last_pitch {}
    for {set index 1} {$index < [llength $starts]} {incr index} {
        set pitch [fixed [expr {[lindex $starts $index] - [lindex $starts $index-1]}]]
        if {$index == [llength $starts] - 1} {
            set last_pitch $pitch
        } else {
            dict set pitches $pitch 1
        }
    }
    if {[dict keys $pitches] ne [list [fixed $strap_pitch]]} {
        incr faults
        report_miss "supply pin $name straps stand [join [dict keys $pitches] {, }] um apart, not $strap_pitch um"
    }
    if {$last_pitch ne {} && ($last_pitch > $strap_pitch + 0.001 || $last_pitch < $strap_pitch - $strap_pull_in - 0.001)} {
        incr faults
        report_miss "supply pin $name east-most strap stands $last_pitch um from the one before, $strap_pitch um or up to $strap_pull_in um less expected"
    }
    if {$last_pitch ne {} && $last_pitch != [fixed $strap_pitch]} {
        dict set pitches $last_pitch 1
    }
    lappend rows [list $name [llength $starts] [join [dict keys $pitches] ", "] $faults]
}
if {![llength $rows]} {
    report_miss "the abstract has no supply pin"
}
report_table {supply straps "pitch um" faults} $rows

# Check TopMetal2 and measure the footprint
# TopMetal2 belongs to the chip. Shapes that reach past the outline are given as the distance that a
# neighbour must keep.
report_line "## Obstructions and footprint"
set shapes {}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list "pin [$mterm getName]" $box]
        }
    }
}
foreach box [$master getObstructions] {
    lappend shapes [list obstruction $box]
}
set top_shapes 0
set overhang {}
foreach entry $shapes {
    lassign $entry owner box
    if {[$box getTechLayer] == "NULL"} {
        continue
    }
    set layer [[$box getTechLayer] getName]
    lassign [box_um $box] x1 y1 x2 y2
    if {$layer == $chip_layer} {
        incr top_shapes
        report_miss "$owner has a shape on $chip_layer"
    }
    set beyond [expr {max(-$x1, -$y1, $x2 - $width, $y2 - $height, 0.0)}]
    set key [list $layer [expr {$owner eq "obstruction" ? "obstruction" : "pin"}]]
    if {$beyond > 0.0005 && (![dict exists $overhang $key] || $beyond > [dict get $overhang $key])} {
        dict set overhang $key $beyond
    }
}
set rows {}
foreach key [lsort [dict keys $overhang]] {
    lassign $key layer kind
    lappend rows [list $layer $kind [fixed [dict get $overhang $key] 3]]
}
report_line "[llength [$master getObstructions]] obstruction shapes, $top_shapes shapes on $chip_layer"
if {[llength $rows]} {
    report_table {layer shapes "reach beyond the outline um"} $rows
    report_line "A neighbour must keep [fixed [tcl::mathfunc::max {*}[dict values $overhang]] 3] um from the outline."
    report_line
} else {
    report_line "every pin and obstruction lies inside the outline"
    report_line
}

# Route the chip's ports to the block's pins
# Each chip port is a pin on the chip's edge, and its net ends at the block's pin of the same name, so every
# signal pin must be reached by the router without a violation.
report_line "## Routing to the pins"
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/make_tracks.tcl

# Choose the input of the long wire
# It is the east-most downstream input on Metal2 whose gate area the abstract gives on Metal2 or Metal3, so
# that the gate joins the chip's Metal3 run before Metal4 is made. East of it the south margin is free up to
# the upstream pins.
set run_layer [$tech findLayer $antenna_layer]
set antenna_pin ""
if {[info exists ::env(VIEWS_ANTENNA_PIN)] && $::env(VIEWS_ANTENNA_PIN) ne ""} {
    set antenna_pin $::env(VIEWS_ANTENNA_PIN)
} else {
    set east -1.0
    foreach mterm [$master getMTerms] {
        if {![string match dn_* [$mterm getName]] || [$mterm getIoType] ne "INPUT"
            || ![$mterm hasDefaultAntennaModel]} {
            continue
        }
        set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        if {[[$box getTechLayer] getName] ne "Metal2"} {
            continue
        }
        set joins 0
        foreach entry [[$mterm getDefaultAntennaModel] getGateArea] {
            lassign $entry area layer
            if {$layer ne "NULL" && [$layer getRoutingLevel] <= [$run_layer getRoutingLevel]} {
                set joins 1
            }
        }
        if {$joins && [um [$box xMin]] > $east} {
            set east [um [$box xMin]]
            set antenna_pin [$mterm getName]
        }
    }
}
if {$antenna_pin eq ""} {
    error "cannot run: no downstream input on Metal2 has its gate area on Metal2 or $antenna_layer"
}

# Place the chip pin of the long wire
# Its chip pin stands on the south edge east of the block's pin, and Metal4 and Metal5 are closed over the
# margin between them, so that the router keeps to Metal2 and Metal3 there and cannot hop over the run. Metal4
# stays open only on the tracks of the other downstream pins on Metal4, which their own wires fill.
set antenna_mterm [$master findMTerm $antenna_pin]
if {$antenna_mterm == "NULL"} {
    error "cannot run: the abstract has no pin $antenna_pin"
}
lassign [box_um [[lindex [$antenna_mterm getMPins] 0] getBBox]] pin_x1 pin_y1 pin_x2 pin_y2
if {$pin_y1 > 0.001} {
    error "cannot run: $antenna_pin is not on the south edge"
}
set antenna_x [expr {$block_x1 + ($pin_x1 + $pin_x2) / 2}]
set chip_pin_x [expr {$antenna_x + $antenna_run}]
place_pin -pin_name $antenna_pin -layer Metal2 -location [list $chip_pin_x 0] -force_to_die_boundary

# Close Metal4 and Metal5 over the way
set corridor [list [expr {$antenna_x - 0.6}] [expr {$chip_pin_x + 10.0}]]
set gaps {}
foreach mterm [$master getMTerms] {
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set x [expr {$block_x1 + ([um [$box xMin]] + [um [$box xMax]]) / 2}]
    if {[string match dn_* [$mterm getName]] && [[$box getTechLayer] getName] eq "Metal4"
        && $x > [lindex $corridor 0] - 0.35 && $x < [lindex $corridor 1]} {
        lappend gaps $x
    }
}
odb::dbObstruction_create $block [$tech findLayer Metal5] [expr {round([lindex $corridor 0] * $dbu)}] 0 \
    [expr {round([lindex $corridor 1] * $dbu)}] [expr {round($margin * $dbu)}]
set west [lindex $corridor 0]
foreach x [concat [lsort -real $gaps] [expr {[lindex $corridor 1] + 0.35}]] {
    if {$x - 0.35 > $west} {
        odb::dbObstruction_create $block [$tech findLayer Metal4] [expr {round($west * $dbu)}] 0 \
            [expr {round(($x - 0.35) * $dbu)}] [expr {round($margin * $dbu)}]
    }
    set west [expr {$x + 0.35}]
}

# Route without antenna repair
# The chip adds no diode and no metal hop of its own here, so that the antenna check below sees only what the
# abstract's pins give. The router's own option for that comes from the tool settings.
place_pins -hor_layers Metal3 -ver_layers $pin_layers
set_routing_layers -signal Metal2-Metal5
set_dont_use sg13g2_antennanp
set route_options [expr {[info exists ::env(VIEWS_ROUTE_OPTIONS)] ? $::env(VIEWS_ROUTE_OPTIONS) : ""}]
set chip_routed 0
if {[catch {
    global_route
    detailed_route -output_drc [check_setting VIEWS_SECTION].drc -verbose 0 {*}$route_options
} message]} {
    report_miss "the router stopped with [lindex [split $message \n] 0], see the placement log"
} else {
    set chip_routed 1
    set violations [detailed_route_num_drvs]
    set unrouted 0
    set routed 0
    foreach net [$block getNets] {
        if {![llength [$net getITerms]]} {
            continue
        }
        if {[$net getWire] == "NULL"} {
            incr unrouted
            report_miss "net [$net getName] to the block is not routed"
        } else {
            incr routed
        }
    }
    report_line "$routed nets routed from the chip's edge to the block's pins, $unrouted unrouted, $violations violations"
    if {$violations} {
        report_miss "$violations router violations at the chip level"
    }
}
report_line

# Check the antennas at the chip
# The checker takes the gate and diffusion areas and the block's own metal from the abstract's pins. The long
# wire must keep its run on Metal3 from the pin on, or it shows nothing.
report_line "## Antennas at the chip"
if {!$chip_routed} {
    report_miss "antennas not checked, since the chip is not routed"
} else {
    set others {}
    foreach chip_inst [$block getInsts] {
        if {[$chip_inst getName] ne "u_ste"} {
            lappend others [$chip_inst getName]
        }
    }
    if {[llength $others]} {
        report_miss "the router added [llength $others] cells at the chip: [join [lrange $others 0 9] { }]"
    }
    set gate 0.0
    if {[$antenna_mterm hasDefaultAntennaModel]} {
        foreach entry [[$antenna_mterm getDefaultAntennaModel] getGateArea] {
            set gate [expr {$gate + [lindex $entry 0]}]
        }
    }
    set diffusion 0.0
    foreach entry [$antenna_mterm getDiffArea] {
        set diffusion [expr {$diffusion + [lindex $entry 0]}]
    }
    if {$gate == 0.0} {
        error "cannot run: the abstract gives $antenna_pin no gate area"
    }
    set rule [$run_layer getDefaultAntennaRule]
    if {$rule == "NULL"} {
        error "cannot run: $antenna_layer has no antenna rule in the technology LEF"
    }
    set ratio_limit [$rule getCAR]
    set run_width [um [$run_layer getWidth]]
    set breaking_length [expr {$ratio_limit * $gate / $run_width}]

    # Measure the long wire by layer
    set wire [[$block findNet $antenna_pin] getWire]
    if {$wire == "NULL"} {
        error "cannot run: the net of $antenna_pin has no wire"
    }
    set lengths {}
    set longest 0.0
    set above 0.0
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        set layer [$shape getTechLayer]
        set length [um [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]]
        set name [$layer getName]
        if {![dict exists $lengths $name]} {
            dict set lengths $name 0.0
        }
        dict set lengths $name [expr {[dict get $lengths $name] + $length}]
        if {$layer == $run_layer} {
            set longest [expr {max($longest, $length)}]
        } elseif {[$layer getRoutingLevel] > [$run_layer getRoutingLevel]} {
            set above [expr {$above + $length}]
        }
    }

    # Run the checker on every net
    set antenna_report [file rootname [check_setting VIEWS_SECTION]]_antennas.rpt
    set count [check_antennas -verbose -report_file $antenna_report]
    if {![string is integer -strict $count] || ![file isfile $antenna_report]} {
        error "cannot run: the antenna check gave no count or no report"
    }
    set file [open $antenna_report]
    set net ""
    set layer ""
    set ratio ""
    set ratios {}
    set violating {}
    foreach line [split [read $file] "\n"] {
        regexp {^Net:\s+(\S+)} $line -> net
        regexp {^\s+Layer:\s+(\S+)} $line -> layer
        regexp {^\s+Cumulative area ratio:\s+([0-9.]+)} $line -> ratio
        if {[regexp {^\s+Required ratio:\s+([0-9.]+) \(Cumulative area\)( \(VIOLATED\))?} $line -> required flag]} {
            dict set ratios [list $net $layer] [list $ratio $required]
            set over [expr {$required > 0.0 ? $ratio / $required : 0.0}]
            if {$flag ne "" && (![dict exists $violating $net] || $over > [lindex [dict get $violating $net] 3])} {
                dict set violating $net [list $layer $ratio $required $over]
            }
        }
    }
    close $file
    set key [list $antenna_pin $antenna_layer]
    if {![dict exists $ratios $key]} {
        error "cannot run: the antenna report gives no cumulative ratio of $antenna_pin on $antenna_layer"
    }
    lassign [dict get $ratios $key] found_ratio allowed_ratio
    set layer_lengths [lmap {name length} $lengths {format "%s %.1f" $name $length}]
    report_table {pin "gate um2" "diffusion um2" "chip wire um" "longest run um" "breaks without a diode um" \
        "ratio found" "ratio allowed"} [list [list $antenna_pin [fixed $gate 4] [fixed $diffusion 4] \
        [join $layer_lengths ", "] "[fixed $longest 1] on $antenna_layer" [fixed $breaking_length 1] \
        [fixed $found_ratio] [fixed $allowed_ratio]]]
    if {$longest < $breaking_length} {
        report_miss [format "the chip wire to %s runs %.1f um on %s, under the %.1f um that breaks the ratio without\
            a diode" $antenna_pin $longest $antenna_layer $breaking_length]
    }
    if {$above > 0.0} {
        report_miss [format "the chip wire to %s has %.1f um above %s, where a hop may cut its run" $antenna_pin \
            $above $antenna_layer]
    }
    dict for {net entry} $violating {
        lassign $entry layer ratio required over
        if {$net eq $antenna_pin} {
            report_miss "the long chip wire to $net breaks the antenna ratio, $ratio on $layer over the $required allowed"
        } else {
            report_miss "antenna ratio of net $net at the chip is $ratio on $layer, over the $required allowed"
        }
    }
    report_line "[dict size $violating] nets over the antenna ratio at the chip, $count violations counted by the\
        checker, report in $antenna_report"
    if {[dict size $violating] != $count} {
        report_miss "the checker counted $count violations and its report shows [dict size $violating] nets over"
    }
    puts "check-views: antennas at the chip, $count violations, $antenna_pin at [fixed $found_ratio] of\
        [fixed $allowed_ratio] on $antenna_layer"
    write_def [file join [file dirname [check_setting VIEWS_SECTION]] ste_chip.def]
}
report_line

# Write the section
set file [open [check_setting VIEWS_SECTION] w]
puts $file [join $check_lines "\n"]
close $file
puts "check-views: placement done, $check_misses misses"
