# Steps of the tree, routing and repair stages

# Print a report file
proc print_report {file_name} {
    set file [open $file_name]
    puts [read $file]
    close $file
}

# Add the scenes of scan shift
proc add_shift_scenes {} {
    set_mode shift
    foreach corner {slow fast} {
        define_scene shift_$corner -mode shift -liberty [lmap library [get_libs *_$corner*] {get_full_name $library}]
    }
    set_mode func
}

# Read the shift constraints
# The shift scenes must exist and have parasitics first, because the tester's port delays count from the mean
# arrival of scan_clk at the registers, as sign-off reads them. Read earlier, they would count from the scan_clk
# pin, about 3 ns ahead of the registers, and show hold misses at every port that sign-off doesn't. The
# messages are returned for the constraint check.
proc read_shift_constraints {} {
    with_output_to_variable messages {read_sdc -mode shift $::env(FLOW_SHIFT_SDC)}
    puts $messages
    set_mode shift
    set_propagated_clock [all_clocks]
    set_mode func
    return $messages
}

# Find the nets of the update loop
# These are the nets from the result, history and SRAM read-data registers to the result and history D pins,
# and the nets from the SRAMs to the read-data registers.
proc update_loop_nets {} {
    set ahead {}
    foreach pin [get_fanout -flat -from [get_pins {u_update*.result_word*/Q u_update*.history*_word*/Q u_update*.memory_word*/Q}]] {
        dict set ahead [get_full_name $pin] 1
    }
    set nets {}
    foreach pin [get_fanin -flat -to [get_pins {u_update*.result_word*/D u_update*.history*_word*/D}]] {
        if {[dict exists $ahead [get_full_name $pin]]} {
            dict set nets [get_full_name [get_nets -of_objects $pin]] 1
        }
    }
    foreach pin [get_pins {u_update*.memory_word*/D}] {
        dict set nets [get_full_name [get_nets -of_objects $pin]] 1
    }
    return [get_nets [dict keys $nets]]
}

# Repair hold outside the update loop
# The loop's nets are kept from the repair, so that no delay cell enters the one-cycle add and forward or the
# SRAM read path. The delay cells are freed for this repair alone. The repair sets a chain's first cell at the
# driver, so the chain is moved beside its loads. What the move took from the wire, and every end that the
# repair left, is then made up by a delay cell at the end's own pin. A second repair round in its place
# inserted 1,368 buffers and resized 1,604 cells for 10 ends on the route stage, most of them on paths that
# kept their margin without them. Without the repair round (global 0) only the pins are delayed.
proc repair_hold {margin {global 1}} {
    set loop_nets [update_loop_nets]
    puts "[llength $loop_nets] nets of the update loop kept from hold repair"

    # Delay the scan inputs on the loop's nets
    # A result or memory word register also drives the next register of its scan chain, and a clock gate's
    # later tree made such scan inputs miss hold. The net is kept from the repair, so the scan input is delayed
    # at its pin, as an SRAM input is.
    set scan_inputs {}
    set loop_names {}
    foreach net $loop_nets {
        dict set loop_names [get_full_name $net] 1
        foreach iterm [[$::block findNet [get_full_name $net]] getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend scan_inputs $iterm
            }
        }
    }
    delay_pins $scan_inputs $margin repair_hold "scan inputs of the update loop" scan_hold

    # Repair the ends below the margin
    if {$global} {
        set before [dict create]
        foreach inst [$::block getInsts] {
            dict set before [$inst getName] 1
        }
        set_dont_touch $loop_nets
        unset_dont_use $::delay_cells
        repair_timing -hold -hold_margin $margin
        set_dont_use $::delay_cells
        unset_dont_touch $loop_nets
        move_hold_cells $before
        buffer_far_delay_cells
    }

    # Delay each end that is still below the margin at its pin
    # An output port is delayed at the input of the buffer that drives it. Ends on the loop's nets other than
    # scan inputs, and ports without such a buffer, are left to the repair and reported.
    set ends {}
    set left {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port]} {
            set iterm [port_buffer_input [$::block findBTerm [get_full_name $pin]]]
            if {$iterm eq "NULL"} {
                lappend left [get_full_name $pin]
            } else {
                dict set ends [$iterm getName] $iterm
            }
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {[dict exists $loop_names [[$iterm getNet] getName]] && [[$iterm getMTerm] getName] ne "SCD"} {
            lappend left [get_full_name $pin]
            continue
        }
        dict set ends [$iterm getName] $iterm
    }
    if {[llength $left]} {
        puts "repair_hold: [llength $left] ends below $margin ns left to the repair: [lrange $left 0 9]"
    }
    delay_pins [dict values $ends] $margin repair_hold "ends below the hold margin" hold
}

# Find the input of the buffer that drives an output port alone
proc port_buffer_input {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1 || [llength [$net getITerms]] != 1} {
        return NULL
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        return NULL
    }
    return [$inst findITerm A]
}

# Buffer the delay cells whose loads lie far apart
# A hold cell that delays several pins, such as scan inputs of FIFO words, stands in the middle of them and
# may still drive more wire than its limit, and hold repair may also turn a buffer on a long net into a delay
# cell. A buffer beside such a cell then drives the net. The half perimeter is held to three quarters of the
# limit, because routed wires came out up to a third longer. Clock nets, the trees' padding and nets into kept
# cells, such as port buffers, are left. A spare flop is kept too, but its scan input may lie far down its
# chain, so it is freed for the buffer alone.
proc buffer_far_delay_cells {} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set buffered 0
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $::delay_cell_wire_limits $master] || [string match clock_pad* [$inst getName]]} {
            continue
        }
        set output [$inst findITerm X]
        set net [$output getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] || [$net isDoNotTouch]} {
            continue
        }
        set xs {}
        set ys {}
        set loads {}
        set kept {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                lappend xs $x
                lappend ys $y
            }
            if {[$iterm isInputSignal]} {
                lappend loads [get_pins [$iterm getName]]
                if {[[$iterm getInst] isDoNotTouch]} {
                    lappend kept [$iterm getInst]
                }
            }
        }
        if {[llength $xs] < 2 || ([llength $kept] && ![string match spare_* [[lindex $kept 0] getName]])} {
            continue
        }
        set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
        if {$span <= 0.75 * [dict get $::delay_cell_wire_limits $master]} {
            continue
        }
        lassign [$output getAvgXY] found x y
        foreach inst $kept {
            $inst setDoNotTouch 0
        }
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name hold_drive -net_name hold_drive
        foreach inst $kept {
            $inst setDoNotTouch 1
        }
        incr buffered
    }
    puts "buffer_far_delay_cells: $buffered delay cells with far loads buffered"
    return $buffered
}

# Move new hold cells beside the pins that they delay
# The repair spreads a chain of hold cells from the driver towards its loads, so the first cell of a chain can
# drive most of the run. Each new cell of a chain goes to the middle of the chain's last loads instead, and the
# driver's own wire takes the distance. The legalizer then sets them in rows.
proc move_hold_cells {before} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set moved 0
    foreach inst [$::block getInsts] {
        if {[dict exists $before [$inst getName]] || ![string match hold* [$inst getName]]} {
            continue
        }
        set loads {}
        set queue [list $inst]
        for {set hop 0} {$hop < 16 && [llength $queue]} {incr hop} {
            set next {}
            foreach cell $queue {
                foreach iterm [$cell getITerms] {
                    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                        continue
                    }
                    foreach load [[$iterm getNet] getITerms] {
                        set other [$load getInst]
                        if {![$load isInputSignal]} {
                            continue
                        }
                        if {![dict exists $before [$other getName]] && [string match hold* [$other getName]]} {
                            lappend next $other
                        } else {
                            lappend loads $load
                        }
                    }
                }
            }
            set queue $next
        }
        if {![llength $loads]} {
            continue
        }
        set sum_x 0.0
        set sum_y 0.0
        foreach load $loads {
            set box [$load getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        }
        $inst setLocation [expr {round($sum_x / [llength $loads])}] [expr {round($sum_y / [llength $loads])}]
        incr moved
    }
    puts "move_hold_cells: $moved new hold cells moved beside their loads"
}

# Delay some input pins that miss hold
# A delay cell goes right at each pin, sized by its delay at the fast corner, and later rounds take what the
# first left. A kept cell, such as a port buffer, is freed for the insertion alone.
proc delay_pins {iterms margin stage kind name} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set total 0
    for {set round 1} {$round <= 3} {incr round} {
        set delayed 0
        foreach iterm $iterms {
            set slack [get_property [get_pins [$iterm getName]] slack_min]
            if {![string is double -strict $slack] || $slack >= $margin} {
                continue
            }
            set deficit [expr {$margin - $slack}]
            set cell sg13g2_dlygate4sd1_1
            foreach {candidate delay} {sg13g2_dlygate4sd2_1 0.14 sg13g2_dlygate4sd3_1 0.27} {
                if {$deficit > 0.7 * $delay} {
                    set cell $candidate
                }
            }
            set box [$iterm getBBox]
            set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
            set kept [[$iterm getInst] isDoNotTouch]
            [$iterm getInst] setDoNotTouch 0
            unset_dont_use $cell
            insert_buffer -buffer_cell $cell -load_pins [get_pins [$iterm getName]] -location $location \
                -buffer_name $name -net_name $name
            set_dont_use $cell
            [$iterm getInst] setDoNotTouch $kept
            incr delayed
        }
        puts "$stage: round $round, $delayed $kind delayed for hold"
        incr total $delayed
        if {!$delayed} {
            break
        }
    }
    return $total
}

# Delay the SRAM inputs that miss hold
# The delay goes on the macro's side of the net, so that no delay cell stands in the update pipeline's
# add-and-forward loop, whose result register also drives the write data.
proc delay_sram_inputs {macros margin stage} {
    set iterms {}
    foreach macro $macros {
        foreach iterm [$macro getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend iterms $iterm
            }
        }
    }
    return [delay_pins $iterms $margin $stage "SRAM inputs" sram_hold]
}

# Report slack per mode, corner and path group
# A path group that a mode lacks draws a warning and gets no row.
proc report_slack {file_name} {
    set report [open $file_name w]
    puts $report "| mode | corner | path group | setup WNS ns | setup TNS ns | hold WNS ns | hold TNS ns |"
    puts $report "| --- | --- | --- | --- | --- | --- | --- |"
    foreach scene {slow fast shift_slow shift_fast} {
        set mode [expr {[string match shift_* $scene] ? "shift" : "func"}]
        foreach group {core_clk dn_fclk up_fclk scan_clk asynchronous {path delay}} {
            set row [list $mode [string map {shift_ {}} $scene] $group]
            foreach side {max min} {
                with_output_to_variable warning {
                    set worst [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1 \
                        -corner $scene]
                }
                if {[string match "*unknown path group*" $warning] || ![llength $worst]} {
                    break
                }
                set failing [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max 0.0 -corner $scene]
                set total 0.0
                foreach path $failing {
                    set total [expr {$total + [get_property $path slack]}]
                }
                lappend row [format %.3f [get_property [lindex $worst 0] slack]] [format %.3f $total]
            }
            if {[llength $row] == 7} {
                puts $report "| [join $row { | }] |"
            }
        }
    }
    close $report
    print_report $file_name
}

# Fill some layers to the kit's fill rules
# The fill command keeps its spacing from every wire but reads no block obstruction, so the pins that a metal
# fix reaches are covered by wires of a net of its own for the time of the fill. The unused revision ties are
# those that routing kept Metal2 off. Clock wiring gets a wider margin the same way.
proc draw_fill {layers output} {
    set block $::block
    set tech $::tech
    set dbu $::dbu
    set keepout_net [odb::dbNet_create $block fill_keepout]
    $keepout_net setSpecial
    set keepout_wire [odb::dbSWire_create $keepout_net ROUTED]
    set margin [expr {round($::fill_pin_margin * $dbu)}]
    set keep_layers [lmap layer $::fill_pin_layers {expr {$layer in $layers ? $layer : [continue]}}]
    set keepout_boxes {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq "Metal2"} {
            lappend keepout_boxes $box
        }
    }
    set revision_pins [llength $keepout_boxes]
    set spare_pins 0
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend keepout_boxes [$iterm getBBox]
                incr spare_pins
            }
        }
    }
    foreach box $keepout_boxes {
        foreach layer $keep_layers {
            odb::dbSBox_create $keepout_wire [$tech findLayer $layer] [expr {[$box xMin] - $margin}] \
                [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] NONE
        }
    }
    puts "draw_fill: $layers kept off $revision_pins unused revision ties and $spare_pins spare pins on\
        [expr {[llength $keep_layers] ? $keep_layers : "no layer"}]"

    # Keep fill further from clock wiring
    set clock_margin [expr {round(($::fill_clock_space - $::fill_wire_space) * $dbu)}]
    set clock_shapes 0
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
            continue
        }
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ni $layers} {
                continue
            }
            odb::dbSBox_create $keepout_wire [$shape getTechLayer] [expr {[$shape xMin] - $clock_margin}] \
                [expr {[$shape yMin] - $clock_margin}] [expr {[$shape xMax] + $clock_margin}] \
                [expr {[$shape yMax] + $clock_margin}] NONE
            incr clock_shapes
        }
    }
    odb::delete_dbWireShapeItr $shapes
    puts "draw_fill: kept $::fill_clock_space um from $clock_shapes clock wire shapes"

    # Fill each layer
    # The fill command ends its shapes on the edge of the area that it is given, so each layer gets the core,
    # cut back where the core comes closer to the die than the layer's outline spacing.
    set die [$block getDieArea]
    set core [$block getCoreArea]
    foreach layer $layers {
        set rule [dict get $::fill_rules $layer]
        set wire_space [expr {max([dict get $rule rule_space], $::fill_wire_space)}]
        if {$layer eq "TopMetal1"} {
            set wire_space [dict get $rule rule_space]
        }
        set rules_file [file rootname $output]_rules_$layer.json
        set file [open $rules_file w]
        puts $file [format {{"layers": {"%s": {"name": "%s", "layer": %d, "datatype": 0, "space_to_outline": 0,
  "non-opc": {"datatype": %d, "width": [%s], "height": [%s], "space_to_fill": %s, "space_to_non_fill": %s}}}}} \
            $layer $layer [dict get $rule gds] $::fill_datatype [join [dict get $rule lengths] ", "] \
            [join [dict get $rule widths] ", "] [dict get $rule fill_space] $wire_space]
        close $file

        set inset [expr {round([dict get $rule outline_space] * $dbu)}]
        set area [list [expr {max([$core xMin], [$die xMin] + $inset)}] [expr {max([$core yMin], [$die yMin] + $inset)}] \
            [expr {min([$core xMax], [$die xMax] - $inset)}] [expr {min([$core yMax], [$die yMax] - $inset)}]]
        density_fill -rules $rules_file -area [lmap value $area {expr {$value / double($dbu)}}]
    }
    odb::dbNet_destroy $keepout_net
}

# Write the fill of each layer
# Every layer that the given layers name must hold fill.
proc report_fill {file_name layers} {
    set dbu $::dbu
    set counts {}
    set areas {}
    foreach fill [$::block getFills] {
        set layer [[$fill getTechLayer] getName]
        set box [$fill getRect]
        dict incr counts $layer
        if {![dict exists $areas $layer]} {
            dict set areas $layer 0.0
        }
        dict set areas $layer [expr {[dict get $areas $layer] + double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
    }
    set die [$::block getDieArea]
    set die_area [expr {double([$die dx]) * [$die dy] / ($dbu * $dbu)}]
    set report [open $file_name w]
    puts $report "| layer | fill shapes | fill area um2 | share of the die % |"
    puts $report "| --- | --- | --- | --- |"
    foreach layer $layers {
        if {![dict exists $counts $layer]} {
            error "report_fill: no fill on $layer"
        }
        puts $report [format "| %s | %d | %.0f | %.2f |" $layer [dict get $counts $layer] [dict get $areas $layer] \
            [expr {100.0 * [dict get $areas $layer] / $die_area}]]
    }
    close $report
    print_report $file_name
}

# Spacing that the fill stage keeps from a net's wires on one layer, in database units
# The values follow the fill stage's settings, so that fill beside a new wire stands as the fill stage would
# have left it. A layer without fill gives 0.
proc fill_spacing {layer clock} {
    if {![dict exists $::fill_rules $layer]} {
        return 0
    }
    set rule [dict get $::fill_rules $layer]
    set space [expr {max([dict get $rule rule_space], $::fill_wire_space)}]
    if {$layer eq "TopMetal1"} {
        set space [dict get $rule rule_space]
    }
    if {$clock} {
        set space [expr {$space + $::fill_clock_space - $::fill_wire_space}]
    }
    return [expr {round($space * $::dbu)}]
}

# Metal boxes of the given nets' wires, each as {layer xMin yMin xMax yMax space}
proc wire_boxes {nets} {
    set boxes {}
    set shape [odb::dbShape]
    foreach name $nets {
        set net [$::block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            continue
        }
        set clock [expr {[$net getSigType] eq "CLOCK"}]
        set shapes [odb::dbWireShapeItr]
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                foreach box [$via getBoxes] {
                    set layer [$box getTechLayer]
                    if {[$layer getType] ne "ROUTING"} {
                        continue
                    }
                    set layer_name [$layer getName]
                    lappend boxes [list $layer_name [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] [fill_spacing $layer_name $clock]]
                }
            } else {
                set box [$shape getBox]
                set layer_name [[$shape getTechLayer] getName]
                lappend boxes [list $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                    [fill_spacing $layer_name $clock]]
            }
        }
        odb::delete_dbWireShapeItr $shapes
    }
    return $boxes
}

# Bin the metal of the given nets' wires on a coarse grid
# Each fill shape is then held only against the wires near it.
proc wire_bins {nets} {
    set bins [dict create]
    foreach item [wire_boxes $nets] {
        lassign $item layer x0 y0 x1 y1 space
        if {$space == 0} {
            continue
        }
        for {set i [expr {($x0 - $space) / $::fill_bin}]} {$i <= ($x1 + $space) / $::fill_bin} {incr i} {
            for {set j [expr {($y0 - $space) / $::fill_bin}]} {$j <= ($y1 + $space) / $::fill_bin} {incr j} {
                dict lappend bins "$layer $i $j" $item
            }
        }
    }
    return $bins
}
set fill_bin [expr {20 * $dbu}]

# Tell whether a fill box stands closer to a binned wire than the fill stage allows
# The distance is measured edge to edge and corner to corner, as the kit's spacing rules measure it.
proc near_wires {bins layer x0 y0 x1 y1} {
    for {set i [expr {$x0 / $::fill_bin}]} {$i <= $x1 / $::fill_bin} {incr i} {
        for {set j [expr {$y0 / $::fill_bin}]} {$j <= $y1 / $::fill_bin} {incr j} {
            if {![dict exists $bins "$layer $i $j"]} {
                continue
            }
            foreach item [dict get $bins "$layer $i $j"] {
                lassign $item - wire_x0 wire_y0 wire_x1 wire_y1 space
                set dx [expr {max(0, $wire_x0 - $x1, $x0 - $wire_x1)}]
                set dy [expr {max(0, $wire_y0 - $y1, $y0 - $wire_y1)}]
                if {$dx * $dx + $dy * $dy < $space * $space} {
                    return 1
                }
            }
        }
    }
    return 0
}

# Join every fill shape to VSS
# The router's extraction counts fill as floating metal and sign-off's leaves it out. Joined to VSS, fill counts
# as grounded metal, the worst case for the wires beside it. Call this after the database is written.
proc ground_fill {} {
    set wire [odb::dbSWire_create [$::block findNet VSS] ROUTED]
    set count 0
    foreach fill [$::block getFills] {
        set box [$fill getRect]
        odb::dbSBox_create $wire [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        odb::dbFill_destroy $fill
        incr count
    }
    if {$count == 0} {
        error "ground_fill: the design has no fill"
    }
    puts "ground_fill: $count fill shapes joined to VSS"
    return $wire
}

# Set the fill on Metal2 and above aside, as {layer xMin yMin xMax yMax opc mask} each
# Metal1 fill belongs to the base layers and stays, so the router keeps clear of it.
proc set_fill_aside {} {
    set aside {}
    foreach fill [$::block getFills] {
        set layer [[$fill getTechLayer] getName]
        if {$layer eq "Metal1"} {
            continue
        }
        set box [$fill getRect]
        lappend aside [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$fill needsOPC] \
            [$fill maskNumber]]
        odb::dbFill_destroy $fill
    }
    return $aside
}

# Extract each corner with the fill counted as grounded metal
# The fill is joined to VSS for the extraction alone and then drawn again as fill, so that a later change can
# still take it away where it needs the room.
proc extract_counting_fill {output} {
    set fills {}
    foreach fill [$::block getFills] {
        set box [$fill getRect]
        lappend fills [list [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$fill needsOPC] \
            [$fill maskNumber]]
    }
    set wire [ground_fill]
    extract_corners $output
    odb::dbSWire_destroy $wire
    foreach item $fills {
        lassign $item layer x0 y0 x1 y1 opc mask
        odb::dbFill_create $::block $opc $mask $layer $x0 $y0 $x1 $y1
    }
    puts "extract_counting_fill: [llength $fills] fill shapes counted as grounded and drawn again"
}

# Extract the parasitics of each corner
# The kit's extraction rules are nominal. Capacitance is scaled up 12% for the slow corner and down 12% for
# the fast one, the spread of the kit's other rule sets, as sign-off does. Each corner's SPEF is read into
# both modes.
proc extract_corners {output} {
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules -for_timing
    write_spef $output.spef
    set file [open $output.spef]
    set nominal [read $file]
    close $file
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set spef_file ${output}_$corner.spef
        set file [open $spef_file w]
        puts -nonewline $file [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
        close $file
        read_spef -corner $corner $spef_file
        read_spef -corner shift_$corner $spef_file
    }
}

# Count the violations in a router report
proc router_violations {drc_file} {
    set violations 0
    if {[file exists $drc_file]} {
        set file [open $drc_file]
        set violations [regexp -all -line {^violation type} [read $file]]
        close $file
    }
    return $violations
}

# List the nets left unrouted
proc unrouted_nets {} {
    set unrouted {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL"} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend unrouted [$net getName]
        }
    }
    foreach name [lrange $unrouted 0 19] {
        puts "unrouted net $name"
    }
    return $unrouted
}

# Count the macro faults
# Each macro must lie inside the core, on the manufacturing grid, and clear of every other macro.
proc macro_faults {} {
    set core [$::block getCoreArea]
    set grid [expr {round([$::tech getManufacturingGrid])}]
    set faults 0
    set macros [lmap inst [$::block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
    foreach inst $macros {
        set box [$inst getBBox]
        lassign [$inst getLocation] x y
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "[$inst getName] reaches outside the core"
            incr faults
        }
        if {$grid > 0 && ($x % $grid || $y % $grid)} {
            puts "[$inst getName] is off the manufacturing grid"
            incr faults
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                puts "[$inst getName] overlaps [$other getName]"
                incr faults
            }
        }
    }
    return $faults
}

# Count the supply faults
# Every supply pin of every cell and macro must sit on a net of its kind, and both nets must pass the grid check.
proc supply_faults {} {
    set faults 0
    foreach inst [$::block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                puts "[$inst getName] [[$iterm getMTerm] getName] is not on a $type net"
                incr faults
            }
        }
    }
    foreach net_name {VDD VSS} {
        if {[catch {check_power_grid -net $net_name} message]} {
            puts $message
            incr faults
        }
    }
    return $faults
}

# Write the flow checks
# Each line gives a sign-off key, the count of faults found under it and what they are. The slack items
# carry the kit's corner names, as sign-off's do.
proc write_checks {file_name sdc_messages violations antennas unrouted} {
    set checks [list \
        [list constrained 0 "unconstrained endpoints"] \
        [list sdc [regexp -all {STA-0(349|36[0-9]|47[0-9])} $sdc_messages] "constraints that match nothing"] \
        [list macros [macro_faults] "macro faults"] \
        [list grid [supply_faults] "supply faults"] \
        [list routing:opens $unrouted "unrouted nets"] \
        [list routing:rules $violations "router violations"] \
        [list antenna $antennas "antenna violations"]]
    foreach mode {func shift} {
        set_mode $mode
        with_output_to_variable text {check_setup -unconstrained_endpoints}
        if {[regexp {([0-9]+) unconstrained endpoint} $text -> count]} {
            lset checks 0 1 [expr {[lindex $checks 0 1] + $count}]
        }
    }
    set_mode func
    foreach scene {slow fast shift_slow shift_fast} {
        set mode [expr {[string match shift_* $scene] ? "shift" : "func"}]
        set corner [string map {shift_ {}} $scene]
        set kit_corner [string map {sg13g2_stdcell_ {}} [get_full_name [lindex [get_libs sg13g2_stdcell_$corner*] 0]]]
        foreach side {max min} kind {setup hold} {
            set failing [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max 0.0 -corner $scene]
            lappend checks [list slack:$kind/$mode/$kit_corner [llength $failing] "endpoints with negative slack"]
        }
    }
    set report [open $file_name w]
    foreach check $checks {
        lassign $check key count words
        puts $report "$::design:$key $count $words"
    }
    close $report
    print_report $file_name
}

# Repair antennas, port nets included
# The port nets are kept from timing repair so that each port meets its buffer first, but a diode does not
# change that, so they are opened to the antenna repair and kept again afterwards.
proc repair_antennas_all {} {
    set port_nets {}
    foreach term [[ord::get_db_block] getBTerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            lappend port_nets [$net getName]
        }
    }
    if {[llength $port_nets] > 0} {
        unset_dont_touch [get_nets $port_nets]
    }
    unset_dont_use sg13g2_antennanp
    repair_antennas sg13g2_antennanp -ratio_margin 20
    if {[llength $port_nets] > 0} {
        set_dont_touch [get_nets $port_nets]
    }
    puts "antennas repaired, [llength $port_nets] port nets opened to the repair"
}
