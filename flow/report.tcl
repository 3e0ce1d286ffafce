# Placed timing and density reports

set timing_clocks {core_clk dn_fclk up_fclk}
set report_corner slow
set hold_corner fast

# Print a report file
proc print_report {file_name} {
    set file [open $file_name]
    puts [read $file]
    close $file
}

# Write the worst and total slack of each path group
# The asynchronous group holds the recovery checks in a setup table and the removal checks in a hold table.
proc slack_table {file_name groups delay corner} {
    set report [open $file_name w]
    puts $report "| path group | worst ns | total ns | failing endpoints |"
    puts $report "| --- | --- | --- | --- |"
    foreach group $groups {
        set worst [find_timing_paths -path_group $group -path_delay $delay -group_path_count 1 -corner $corner]
        if {![llength $worst]} {
            puts $report "| $group | none | none | 0 |"
            continue
        }
        set failing [find_timing_paths -path_group $group -path_delay $delay -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max 0.0 -corner $corner]
        set total 0.0
        foreach path $failing {
            set total [expr {$total + [get_property $path slack]}]
        }
        puts $report [format "| %s | %.3f | %.3f | %d |" $group [get_property [lindex $worst 0] slack] $total \
            [llength $failing]]
    }
    close $report
    print_report $file_name
}

# Report setup at the slow corner and hold at the fast corner
# Clocks are still ideal here, so hold leaves out the skew that the trees will add.
slack_table $reports/place_slack.rpt [concat $timing_clocks asynchronous] max $report_corner
slack_table $reports/place_hold.rpt [concat $timing_clocks asynchronous] min $hold_corner
report_checks -path_delay min -group_path_count 10 -sort_by_slack -corner $hold_corner \
    -fields {input_pins fanout cap slew} -digits 3 > $reports/place_hold_paths.rpt

# Write the tree report
# Recovery is read at the slow corner and removal at the fast corner, on the paths through the net that each
# reset tree hangs from.
set report [open $reports/place_trees.rpt w]
puts $report "| net | driver | loads | cells | depth | recovery ns | removal ns |"
puts $report "| --- | --- | --- | --- | --- | --- | --- |"
foreach row $tree_rows {
    lassign $row name driver net loads cells depth
    set slacks {- -}
    if {$net != ""} {
        set slacks {}
        foreach {delay corner} [list max $report_corner min $hold_corner] {
            set path [find_timing_paths -through [get_nets $net] -path_delay $delay -group_path_count 1 -corner $corner]
            if {[llength $path]} {
                lappend slacks [format %.3f [get_property [lindex $path 0] slack]]
            } else {
                lappend slacks none
            }
        }
    }
    puts $report "| $name | $driver | $loads | $cells | $depth | [join $slacks { | }] |"
}
close $report
print_report $reports/place_trees.rpt

# Report the worst paths in full
report_checks -path_delay max -group_path_count 20 -sort_by_slack -corner $report_corner \
    -fields {input_pins fanout cap slew} -digits 3 > $reports/place_paths.rpt

# Sum each worst path into cell and wire delay
# In a path report the delay on an input pin is the wire ahead of it, and on an output pin the cell behind it.
# The span is the distance between the first and last pins of the path. The table lists the 20 worst paths of
# the three clocks and the 5 worst of the other groups.
set rows {}
set file [open $reports/place_paths.rpt]
set in_data 0
foreach line [split [read $file] "\n"] {
    if {[regexp {^Startpoint: (\S+)} $line -> startpoint]} {
        set stages 0
        set cell_delay 0.0
        set wire_delay 0.0
        set in_data 0
        set pins {}
    } elseif {[regexp {^Endpoint: (\S+)} $line -> endpoint]} {
    } elseif {[regexp {^Path Group: (.+)$} $line -> group]} {
    } elseif {$in_data == 0 && [regexp {^-{20,}} $line]} {
        set in_data 1
    } elseif {[regexp {data arrival time} $line]} {
        set in_data 2
    } elseif {$in_data == 1 && [regexp {(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\(([^)]+)\)\s*$} $line -> delay time pin cell]} {
        lappend pins $pin
        if {$cell == "in" || $cell == "out"} {
            set wire_delay [expr {$wire_delay + $delay}]
        } elseif {[get_property [get_pins $pin] direction] == "output"} {
            set cell_delay [expr {$cell_delay + $delay}]
            incr stages
        } else {
            set wire_delay [expr {$wire_delay + $delay}]
        }
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
        set points {}
        foreach pin [list [lindex $pins 0] [lindex $pins end]] {
            set iterm [$block findITerm $pin]
            if {$iterm != "NULL"} {
                set box [$iterm getBBox]
                lappend points [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]
            }
        }
        set span 0.0
        if {[llength $points] == 4} {
            lassign $points x1 y1 x2 y2
            set span [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        }
        lappend rows [list $slack $group $startpoint $endpoint $stages $cell_delay $wire_delay $span]
    }
}
close $file
set rows [lsort -real -index 0 $rows]
set clock_rows [lmap row $rows {expr {[lindex $row 1] in $timing_clocks ? $row : [continue]}}]
set other_rows [lmap row $rows {expr {[lindex $row 1] ni $timing_clocks ? $row : [continue]}}]
set summary [open $reports/place_path_summary.rpt w]
puts $summary "| slack ns | group | startpoint | endpoint | stages | cell ns | wire ns | span um |"
puts $summary "| --- | --- | --- | --- | --- | --- | --- | --- |"
foreach row [concat [lrange $clock_rows 0 19] [lrange $other_rows 0 4]] {
    puts $summary [format "| %.3f | %s | %s | %s | %d | %.3f | %.3f | %.0f |" {*}$row]
}
close $summary
print_report $reports/place_path_summary.rpt

# Find the regions of the strip
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [$inst getOrient]]
    }
}
set macros [lsort -real -index 0 $macros]
set band_top [expr {[tcl::mathfunc::min {*}[lmap macro $macros {lindex $macro 1}]] - $sram_halo_other}]
set regions [list [list band $core_x0 $core_y0 $core_x1 $band_top]]
set widest 0.0
for {set index 0} {$index < [llength $macros] - 1} {incr index} {
    lassign [lindex $macros $index] x1 y1 x2 y2 orient
    set next_x [lindex $macros [expr {$index + 1}] 0]
    if {$orient == "R90"} {
        lappend regions [list "channel $index" [expr {$x2 + $sram_halo_pin}] $band_top \
            [expr {$next_x - $sram_halo_pin}] $core_y1]
    } elseif {$next_x - $x2 > $widest} {
        set widest [expr {$next_x - $x2}]
        set center [list center [expr {$x2 + $sram_halo_other}] $band_top [expr {$next_x - $sram_halo_other}] $core_y1]
    }
}
lappend regions $center

# Report the density of each region
set region_area [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    foreach region $regions {
        lassign $region name x1 y1 x2 y2
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
            dict set region_area $name [expr {([dict exists $region_area $name] ? [dict get $region_area $name] : 0.0) + $area}]
            break
        }
    }
}
set report [open $reports/place_regions.rpt w]
puts $report "| region | x um | width um | height um | cell area um2 | utilization |"
puts $report "| --- | --- | --- | --- | --- | --- |"
foreach region $regions {
    lassign $region name x1 y1 x2 y2
    set area [expr {($x2 - $x1) * ($y2 - $y1)}]
    set cells [expr {[dict exists $region_area $name] ? [dict get $region_area $name] : 0.0}]
    puts $report [format "| %s | %.0f | %.0f | %.0f | %.0f | %.1f%% |" $name $x1 [expr {$x2 - $x1}] \
        [expr {$y2 - $y1}] $cells [expr {100.0 * $cells / $area}]]
}
close $report
print_report $reports/place_regions.rpt

# Write the density map
# Each bin shows the cell area over its free area in tenths (9 for 90% and over), and # where macros and
# halos fill the bin.
set bin_size 50.0
set columns [expr {int(ceil($core_x1 / $bin_size))}]
set rows [expr {int(ceil($core_y1 / $bin_size))}]
array unset bin_cells
array unset bin_blocked
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[$master isBlock]} {
        continue
    }
    set key "[expr {int($x / $bin_size)}],[expr {int($y / $bin_size)}]"
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set bin_cells($key) [expr {[info exists bin_cells($key)] ? $bin_cells($key) + $area : $area}]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set x1 [expr {[$box xMin] / double($dbu)}]
    set y1 [expr {[$box yMin] / double($dbu)}]
    set x2 [expr {[$box xMax] / double($dbu)}]
    set y2 [expr {[$box yMax] / double($dbu)}]
    for {set column [expr {int($x1 / $bin_size)}]} {$column < $columns && $column * $bin_size < $x2} {incr column} {
        for {set row [expr {int($y1 / $bin_size)}]} {$row < $rows && $row * $bin_size < $y2} {incr row} {
            set overlap [expr {(min($x2, ($column + 1) * $bin_size) - max($x1, $column * $bin_size)) \
                * (min($y2, ($row + 1) * $bin_size) - max($y1, $row * $bin_size))}]
            set key "$column,$row"
            set bin_blocked($key) [expr {[info exists bin_blocked($key)] ? $bin_blocked($key) + $overlap : $overlap}]
        }
    }
}
set map [open $reports/place_density.rpt w]
puts $map "density map, $bin_size um bins, north at the top"
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set line ""
    for {set column 0} {$column < $columns} {incr column} {
        set key "$column,$row"
        set free [expr {$bin_size * $bin_size - ([info exists bin_blocked($key)] ? $bin_blocked($key) : 0.0)}]
        if {$free < 0.1 * $bin_size * $bin_size} {
            append line "#"
        } else {
            set cells [expr {[info exists bin_cells($key)] ? $bin_cells($key) : 0.0}]
            append line [expr {min(9, int(10.0 * $cells / $free))}]
        }
    }
    puts $map $line
}
close $map
print_report $reports/place_density.rpt
report_design_area
