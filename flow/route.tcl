# Routing

source [file join [file dirname [info script]] setup.tcl]

# Time the clocks as built
# The functional constraints replace those that setup read, since their port delays now count from the mean
# arrival at the registers. They are read as a mode of their own, so that scan shift can join them.
set ::clock_tree_built 1
with_output_to_variable sdc_messages {read_sdc -mode func $::env(FLOW_SDC)}
puts $sdc_messages
set_propagated_clock [all_clocks]

# Add the scenes of scan shift
set_mode shift
foreach corner {slow fast} {
    define_scene shift_$corner -mode shift -liberty [lmap library [get_libs *_$corner*] {get_full_name $library}]
}
set_mode func

# Print a report file
proc print_report {file_name} {
    set file [open $file_name]
    puts [read $file]
    close $file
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

# Route globally
# A route that ends with overflow stops the stage once its congestion map is written.
set congestion_file $reports/route_congestion.rpt
file delete $congestion_file
if {[catch {global_route -congestion_report_file $congestion_file -verbose} message]} {
    congestion_map $congestion_file $reports/route_congestion_map.rpt
    error "route: global routing did not converge: $message"
}

# Read the shift constraints
# They are read once the shift scenes have parasitics, because the tester's port delays count from the mean
# arrival of scan_clk at the registers, as sign-off reads them. Read earlier, they would count from the
# scan_clk pin, about 3 ns ahead of the registers, and show hold misses at every port that sign-off doesn't.
estimate_parasitics -global_routing
with_output_to_variable shift_messages {read_sdc -mode shift $::env(FLOW_SHIFT_SDC)}
puts $shift_messages
append sdc_messages $shift_messages
set_mode shift
set_propagated_clock [all_clocks]
set_mode func

# Find the nets of the update loop
# These are the nets from the result, history and SRAM read-data registers to the result and history D pins,
# and the nets from the SRAMs to the read-data registers. They are kept from hold repair, so that no delay
# cell enters the one-cycle add and forward or the SRAM read path.
set loop_ahead {}
foreach pin [get_fanout -flat -from [get_pins {u_update*.result_word*/Q u_update*.history*_word*/Q u_update*.memory_word*/Q}]] {
    dict set loop_ahead [get_full_name $pin] 1
}
set loop_nets {}
foreach pin [get_fanin -flat -to [get_pins {u_update*.result_word*/D u_update*.history*_word*/D}]] {
    if {[dict exists $loop_ahead [get_full_name $pin]]} {
        dict set loop_nets [get_full_name [get_nets -of_objects $pin]] 1
    }
}
foreach pin [get_pins {u_update*.memory_word*/D}] {
    dict set loop_nets [get_full_name [get_nets -of_objects $pin]] 1
}
set loop_nets [get_nets [dict keys $loop_nets]]
puts "route: [llength $loop_nets] nets of the update loop kept from hold repair"

# Repair timing on the global routes
# Hold is repaired in both modes at once. In shift the crossings between the three trees are timed as one
# clock, and the forwarded trees meet scan_clk later than the core tree does.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.0
set_dont_touch $loop_nets
repair_timing -hold -hold_margin 0.05
unset_dont_touch $loop_nets
detailed_placement
global_route -end_incremental
set overflow [congestion_map $congestion_file $reports/route_congestion_map.rpt]

# Repair antennas on the global routes
unset_dont_use sg13g2_antennanp
repair_antennas sg13g2_antennanp -ratio_margin 20
detailed_placement
check_placement -verbose

# Fill the rows
# Fill cells alone go in, before detailed routing, because the kit's decap cells break rule M1.b.
unset_dont_use {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect

# Route in detail
set drc_file $reports/route_drc.rpt
detailed_route -output_drc $drc_file -verbose 1
set antennas [check_antennas -report_file $reports/route_antenna.rpt]

# Count the router's violations
set violations 0
if {[file exists $drc_file]} {
    set file [open $drc_file]
    set violations [regexp -all -line {^violation type} [read $file]]
    close $file
}

# Find nets left unrouted
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL"} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [$net getName]
    }
}

# Check the macros
# Each macro must lie inside the core, on the manufacturing grid, and clear of every other macro.
set core [$block getCoreArea]
set grid [expr {round([$tech getManufacturingGrid])}]
set macro_faults 0
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "route: [$inst getName] reaches outside the core"
        incr macro_faults
    }
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
        puts "route: [$inst getName] is off the manufacturing grid"
        incr macro_faults
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            puts "route: [$inst getName] overlaps [$other getName]"
            incr macro_faults
        }
    }
}

# Check the supplies
# Every supply pin of every cell and macro must sit on a net of its kind, and both nets must pass the grid check.
set supply_faults 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            puts "route: [$inst getName] [[$iterm getMTerm] getName] is not on a $type net"
            incr supply_faults
        }
    }
}
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name} message]} {
        puts "route: $message"
        incr supply_faults
    }
}

# Write the routed design
# The database and DEF are written ahead of extraction, which would drop the router's patches.
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def

# Extract the parasitics of each corner
# The kit's extraction rules are nominal. Capacitance is scaled up 12% for the slow corner and down 12% for
# the fast one, the spread of the kit's other rule sets, as sign-off does.
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules -for_timing
write_spef $::env(FLOW_OUTPUT).spef
set file [open $::env(FLOW_OUTPUT).spef]
set nominal [read $file]
close $file
foreach {corner scale} {slow 1.12 fast 0.88} {
    set spef_file $::env(FLOW_OUTPUT)_$corner.spef
    set file [open $spef_file w]
    puts -nonewline $file [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
    close $file
    read_spef -corner $corner $spef_file
    read_spef -corner shift_$corner $spef_file
}
unset nominal
report_slack $reports/route_slack.rpt

# Write the summary
set report [open $reports/route_summary.rpt w]
puts $report "| figure | value |"
puts $report "| --- | --- |"
puts $report "| global-route gcell edges over the adjusted room | $overflow |"
puts $report "| detailed-route violations | $violations |"
puts $report "| antenna violations | $antennas |"
puts $report "| unrouted nets | [llength $unrouted] |"
close $report
print_report $reports/route_summary.rpt
foreach name [lrange $unrouted 0 19] {
    puts "route: unrouted net $name"
}

# Write the flow checks
# Each line gives a sign-off key, the count of faults found under it and what they are. The slack items
# carry the kit's corner names, as sign-off's do.
set checks [list \
    [list constrained 0 "unconstrained endpoints"] \
    [list sdc [regexp -all {STA-0(349|36[0-9]|47[0-9])} $sdc_messages] "constraints that match nothing"] \
    [list macros $macro_faults "macro faults"] \
    [list grid $supply_faults "supply faults"] \
    [list routing:opens [llength $unrouted] "unrouted nets"] \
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
set report [open $reports/route_checks.rpt w]
foreach check $checks {
    lassign $check key count words
    puts $report "$design:$key $count $words"
}
close $report
print_report $reports/route_checks.rpt
