# Routing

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

# Write the congestion map
# Each 50 um bin shows the largest overflow, in tracks, of the gcell edges that the global router left
# congested in it ('.' for none, '*' for 10 or more), north at the top. An edge counts as congested when it
# uses more than the room left by the layer adjustments; a route that overflows the tracks themselves fails.
proc congestion_map {marker_file map_file} {
    set bin_size 50.0
    set core [$::block getCoreArea]
    set columns [expr {int(ceil([$core xMax] / $::dbu / $bin_size))}]
    set rows [expr {int(ceil([$core yMax] / $::dbu / $bin_size))}]
    array set overflow {}
    set markers 0
    if {[file exists $marker_file]} {
        set file [open $marker_file]
        while {[gets $file line] >= 0} {
            if {[regexp {congestion:([0-9]+)} $line -> tracks]} {
                set worst $tracks
            } elseif {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x1 y1 x2 y2]} {
                set key "[expr {int(($x1 + $x2) / 2 / $bin_size)}],[expr {int(($y1 + $y2) / 2 / $bin_size)}]"
                set overflow($key) [expr {[info exists overflow($key)] ? max($overflow($key), $worst) : $worst}]
                incr markers
            }
        }
        close $file
    }
    set map [open $map_file w]
    puts $map "global-route congestion, $markers gcell edges over the adjusted room, 50 um bins, north at the top"
    for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
        set line ""
        for {set column 0} {$column < $columns} {incr column} {
            set key "$column,$row"
            if {![info exists overflow($key)]} {
                append line "."
            } elseif {$overflow($key) >= 10} {
                append line "*"
            } else {
                append line $overflow($key)
            }
        }
        puts $map $line
    }
    close $map
    print_report $map_file
    return $markers
}

# Reserve room on the crowded layers
# Metal2 carries the pin access of every cell and Metal3 the east-west traffic of the band, so global
# routing leaves them more room than the upper layers. The detailed router then needs far fewer passes.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Keep a way into each revision bit's unused tie cell
# A metal fix moves a bit by a Via1 on the unused cell's pin, and other nets' Metal2 over that pin had left
# five of the eight bits of one layout with no way in. Metal2 is obstructed over the unused cell, and the
# metal fix stage takes the obstruction away for the bits that it moves.
set revision_keepouts 0
foreach inst [$block getInsts] {
    if {![regexp {u_revision\W+g_bit\W+\d+\W+u_(high|low)$} [$inst getName]]} {
        continue
    }
    set output [$inst findITerm [expr {[[$inst getMaster] getName] eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]]
    if {[$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
        continue
    }
    set box [$inst getBBox]
    odb::dbObstruction_create $block [$tech findLayer Metal2] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr revision_keepouts
}
puts "route: Metal2 kept off $revision_keepouts unused revision tie cells"

# Route globally
# A route that ends with overflow stops the stage once its congestion map is written.
set congestion_file $reports/route_congestion.rpt
file delete $congestion_file
if {[catch {global_route -congestion_report_file $congestion_file -verbose} message]} {
    congestion_map $congestion_file $reports/route_congestion_map.rpt
    error "route: global routing did not converge: $message"
}

# Read the shift constraints on the global routes
estimate_parasitics -global_routing
append sdc_messages [read_shift_constraints]

# Repair timing on the global routes
# Hold is repaired in both modes at once. In shift the crossings between the three trees are timed as one
# clock, and the forwarded trees meet scan_clk later than the core tree does. Setup is repaired with 0.6 ns
# to spare, which left the rule compare 0.08 ns more at sign-off than 0.3 ns did. Hold keeps only 0.02 ns,
# since the repair stage delays every end below its own margin at the pin, with the fill counted. At 0.05 ns
# three quarters of this step's cells stood on paths that kept their margin without them on the final layout.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.6
size_long_drivers $repair_drive_span
repair_hold 0.02
attach_pin_diodes route
detailed_placement
global_route -end_incremental
set overflow [congestion_map $congestion_file $reports/route_congestion_map.rpt]

# Repair antennas on the global routes
repair_antennas_all
detailed_placement
check_placement -verbose

# Fill the rows
# Fill cells alone go in, before detailed routing, because the kit's decap cells break rule M1.b.
unset_dont_use {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect

# Route in detail
set drc_file $reports/route_drc.rpt
file delete $drc_file
detailed_route -output_drc $drc_file -verbose 1
set antennas [check_antennas -report_file $reports/route_antenna.rpt]
set violations [router_violations $drc_file]
set unrouted [llength [unrouted_nets]]

# Write the routed design
# The database and DEF are written ahead of extraction, which would drop the router's patches.
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def

# Extract and time each corner
extract_corners $::env(FLOW_OUTPUT)
report_slack $reports/route_slack.rpt

# Write the summary
set report [open $reports/route_summary.rpt w]
puts $report "| figure | value |"
puts $report "| --- | --- |"
puts $report "| global-route gcell edges over the adjusted room | $overflow |"
puts $report "| detailed-route violations | $violations |"
puts $report "| antenna violations | $antennas |"
puts $report "| unrouted nets | $unrouted |"
close $report
print_report $reports/route_summary.rpt

# Write the flow checks
write_checks $reports/route_checks.rpt $sdc_messages $violations $antennas $unrouted
