# Repairs on the routed design

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/steps.tcl

# Time the clocks as built
# The functional constraints replace those that setup read, since their port delays now count from the mean
# arrival at the registers. They are read as a mode of their own, so that scan shift can join them.
set ::clock_tree_built 1
with_output_to_variable sdc_messages {read_sdc -mode func $::env(FLOW_SDC)}
puts $sdc_messages
set_propagated_clock [all_clocks]

# Add the scenes of scan shift
add_shift_scenes

# Read the parasitics of each corner
# The fill stage extracted them with its fill counted as grounded metal, so the repair judges every path with
# the load that it will have at sign-off.
set filled [file rootname $::env(FLOW_INPUT)]
foreach corner {slow fast} {
    read_spef -corner $corner ${filled}_$corner.spef
    read_spef -corner shift_$corner ${filled}_$corner.spef
}

# Read the shift constraints
append sdc_messages [read_shift_constraints]

# Count the ends below the repair margins in either mode at either corner
# The margins hold the release's slack at sign-off, whose extraction reads 0.08 to 0.15 ns more setup slack and
# about 0.02 ns more hold slack than the flow's on these layouts. The ends are counted by where their worst
# path starts, so that the log shows which group the repair works on.
set eco_setup_margin 0.75
set eco_hold_margin 0.07
proc path_start {path} {
    set pin [get_property $path startpoint]
    if {[get_property $pin is_port]} {
        return [regsub {\[\d+\]$} [get_full_name $pin] {[*]}]
    }
    set cell [get_cells -of_objects $pin]
    if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
        return sram
    }
    return [lindex [split [get_full_name $cell] .] 0]
}
proc missed_ends {} {
    set count 0
    foreach scene {slow fast shift_slow shift_fast} {
        foreach side {max min} margin [list $::eco_setup_margin $::eco_hold_margin] {
            set paths [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max $margin -corner $scene]
            set starts [dict create]
            foreach path $paths {
                dict incr starts [path_start $path]
            }
            if {[llength $paths]} {
                puts "eco: $scene $side, [llength $paths] ends below $margin ns, by start: $starts"
            }
            incr count [llength $paths]
        }
    }
    return $count
}

# Describe the pins of every net
# A net whose pins change cells, masters or places in the repair has its wires taken out and routed anew.
proc net_shapes {} {
    set shapes {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$iterm getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
        dict set shapes [$net getName] [lsort $pins]
    }
    return $shapes
}

set missed [missed_ends]
puts "eco: $missed ends below the setup margin of $eco_setup_margin ns or the hold margin of $eco_hold_margin ns"
if {$missed} {

    # Open the routes for edits
    # The fill is taken out, so that the router finds room for some thousand changed nets as it did before the
    # fill, and drawn again once they are routed. Fill then keeps its spacing from every wire, also from those
    # that the router moved to make way.
    remove_fillers
    foreach fill [$block getFills] {
        odb::dbFill_destroy $fill
    }
    set before [net_shapes]
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental

    # Repair
    # Hold is repaired in both modes at once, the SRAM inputs first, as after the clock trees. Elsewhere too each
    # end below the margin gets a delay cell at its pin, since the repair command strung 920 buffers on 74 ends
    # below 0.03 ns here, 128 of them at the FIFO output records, which end the read select's setup paths.
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin
    set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
    delay_sram_inputs $macros $eco_hold_margin eco
    repair_hold $eco_hold_margin 0
    set strayed [attach_pin_diodes eco]

    # Legalize new and resized cells alone
    # Unchanged cells are locked for the legalizer and set free again after it.
    set locked {}
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]
            || $name in $strayed} {
            incr changed
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement

    # Buffer the delay cells that legalizing set far from their loads
    # The new buffers stand beside their delay cells, and a second legalizing sets them alone.
    if {[buffer_far_delay_cells]} {
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters [$inst getName]]} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Take the wires off the changed nets
    set after [net_shapes]
    set touched 0
    dict for {name pins} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            incr touched
        }
    }
    puts "eco: $changed cells new or resized, $touched nets changed"

    # Route the changes
    global_route -end_incremental
    repair_antennas_all
    detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1

    # Fill the rows again
    unset_dont_use {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
    filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
    global_connect
}

# Fill Metal1, and the other layers again after a repair
# The placement is final now, so Metal1 fill cannot come under a cell that a later stage adds.
draw_fill [expr {$missed ? [dict keys $fill_rules] : "Metal1"}] $::env(FLOW_OUTPUT)
report_fill $reports/eco_fill_summary.rpt [dict keys $fill_rules]

# Count the router's violations and the antennas
set drc_file $reports/eco_drc.rpt
file delete $drc_file
detailed_route -check_only -output_drc $drc_file
set violations [router_violations $drc_file]
set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
set unrouted [llength [unrouted_nets]]

# Write the repaired design
# The database and DEF are written ahead of extraction, which would drop the router's patches.
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def

# Extract and time each corner with the fill grounded
extract_counting_fill $::env(FLOW_OUTPUT)
report_slack $reports/eco_slack.rpt

# Write the flow checks
write_checks $reports/eco_checks.rpt $sdc_messages $violations $antennas $unrouted
