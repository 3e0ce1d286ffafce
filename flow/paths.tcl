# Critical path excerpts

package require json

# Give a setting that must be set
proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "cannot run: $name is not set"
    }
    return $::env($name)
}

set corner [setting PATHS_CORNER]
set mode [setting PATHS_MODE]
set sdc_file [setting PATHS_SDC]
set spef_file [setting PATHS_SPEF]
set report_file [setting PATHS_REPORT]

# Read the libraries of one corner
# The kit has its SRAMs at -55 C for the fast corner, and sign-off pairs that view with the cells' -40 C one.
set corner_views {
    slow {slow_1p08V_125C slow_1p08V_125C slow}
    typ {typ_1p20V_25C typ_1p20V_25C typical}
    fast {fast_1p32V_m40C fast_1p32V_m55C fast}
}
if {![dict exists $corner_views $corner]} {
    error "cannot run: no corner $corner, only [dict keys $corner_views]"
}
lassign [dict get $corner_views $corner] cell_view sram_view role
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist}
puts "paths: $mode at $cell_view"
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_view.lib
foreach master $sram_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_$sram_view.lib
}

# Read the layout
# The LEF masters must be in the database, because the constraints leave the SRAMs out of the mean clock
# arrival that the host budgets count from, and they find the SRAMs there.
if {[info exists ::env(PATHS_ODB)] && $::env(PATHS_ODB) ne ""} {
    set design_file $::env(PATHS_ODB)
    read_db $design_file
} else {
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    foreach master $sram_masters {
        read_lef $kit/sg13g2_sram/lef/$master.lef
    }
    if {[info exists ::env(PATHS_DEF)] && $::env(PATHS_DEF) ne ""} {
        set design_file $::env(PATHS_DEF)
        read_def $design_file
    } else {
        set design_file [setting PATHS_NETLIST]
        read_verilog $design_file
        link_design ste
    }
}
puts "paths: read $design_file"
read_spef $spef_file

# Read the constraints as sign-off does
# The mode, corner and role variables go to both Tcl and the environment, since func.sdc holds scan_en and
# scan_in at 0 only where SIGNOFF_MODE is set.
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $cell_view SIGNOFF_ROLE $role] {
    set ::$name $value
    set ::env($name) $value
}
source $sdc_file
foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation

# Read the parasitics again
# The host budgets asked for clock arrivals while the constraints were read, and the timer keeps the
# reduced net models of that moment, which miss the set_load lines that came after.
read_spef $spef_file
puts "paths: read $sdc_file and $spef_file"

# Note how much of the layout the parasitics cover
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "cannot run: the annotation report gives no counts"
}

set report_lines [list "# Critical paths, $mode at $cell_view" "" \
    "layout: $design_file" "parasitics: $spef_file ($unannotated drivers unannotated, $partial partly)" \
    "constraints: $sdc_file" "" \
    "Times in ns. Skew is the capture clock's arrival at its pin less the launch clock's, before" \
    "pessimism removal, so a positive skew helps setup and costs hold. Stages count cell arcs from" \
    "the launch pin on. Spans are Manhattan distances from a driver to the next pin of the path." ""]

proc ns {seconds {digits 3}} {
    return [format %.${digits}f [expr {$seconds * 1e9}]]
}

proc um {metres} {
    return [format %.0f [expr {$metres * 1e6}]]
}

# Give the distance between two points of a path
proc span {from to} {
    if {![dict exists $from x] || ![dict exists $to x]} {
        return ""
    }
    return [um [expr {abs([dict get $from x] - [dict get $to x]) + abs([dict get $from y] - [dict get $to y])}]]
}

proc location {point} {
    if {![dict exists $point x]} {
        return "(port)"
    }
    return "([um [dict get $point x]], [um [dict get $point y]])"
}

# Give the clock pins of a path, none for a port
proc clock_points {path key} {
    if {![dict exists $path $key]} {
        return {}
    }
    return [dict get $path $key]
}

# Split a path into its steps
# A step between two pins of one instance is a cell arc, and one between two instances is a wire. The
# launch arc (clock to output, or the port's input delay) comes first.
proc path_steps {path} {
    set points [dict get $path source_path]
    set clock_points [clock_points $path source_clock_path]
    set first [lindex $points 0]
    set steps {}
    if {[llength $clock_points]} {
        set launch [lindex $clock_points end]
        set delay [expr {[dict get $first arrival] - [dict get $launch arrival]}]
        lappend steps [list $delay cell [dict get $first instance] [dict get $first cell] [span $first [lindex $points 1]]]
    } elseif {[dict get $first instance] eq ""} {
        lappend steps [list [dict get $first arrival] "input delay" [dict get $first pin] "" ""]
    }
    for {set index 1} {$index < [llength $points]} {incr index} {
        set before [lindex $points $index-1]
        set point [lindex $points $index]
        set delay [expr {[dict get $point arrival] - [dict get $before arrival]}]
        if {[dict get $point instance] eq [dict get $before instance] && [dict get $point instance] ne ""} {
            set next [lindex $points $index+1]
            lappend steps [list $delay cell [dict get $point instance] [dict get $point cell] \
                [expr {$next eq "" ? "" : [span $point $next]}]]
        } else {
            lappend steps [list $delay wire [dict get $point pin] "" [span $before $point]]
        }
    }
    return $steps
}

# Describe the largest steps of a path
proc largest_steps {steps count} {
    set words {}
    foreach step [lrange [lsort -real -decreasing -index 0 $steps] 0 $count-1] {
        lassign $step delay kind name cell distance
        set text "[ns $delay] $kind $name"
        if {$cell ne ""} {
            append text " ($cell)"
        }
        if {$distance ne "" && $distance > 0} {
            append text ", $distance um"
        }
        lappend words $text
    }
    return [join $words "; "]
}

# Find the worst paths of one kind
# Recovery and removal are left out, because they time the reset trees and not the data paths. Each
# endpoint is kept once, with its worst path.
proc find_paths {title args} {
    sta::redirect_string_begin
    set failed [catch {report_checks -format json {*}$args} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        error "cannot run: $title: $message"
    }
    set start [string first "\{\"checks\"" $text]
    if {$start < 0} {
        error "cannot run: no path list in the timer's answer for $title"
    }
    set found {}
    foreach path [dict get [json::json2dict [string range $text $start end]] checks] {
        if {[dict get $path path_group] eq "asynchronous"} {
            continue
        }
        set endpoint [dict get $path endpoint]
        if {![dict exists $found $endpoint] || [dict get $path slack] < [dict get $found $endpoint slack]} {
            dict set found $endpoint $path
        }
    }
    if {![dict size $found]} {
        error "no path for $title"
    }
    return [lsort -command compare_slack [dict values $found]]
}

# Report the worst paths of one kind
proc report_paths {title count args} {
    set paths [lrange [find_paths $title {*}$args] 0 $count-1]
    if {[llength $paths] < $count} {
        error "only [llength $paths] of $count paths for $title"
    }

    set lines [list "## $title" "" "| | slack | startpoint | endpoint | arrival | required | skew | stages |" \
        "| --- | --- | --- | --- | --- | --- | --- | --- |"]
    set notes {}
    set number 0
    foreach path $paths {
        incr number
        set steps [path_steps $path]
        set skew -
        set launch [clock_points $path source_clock_path]
        set capture [clock_points $path target_clock_path]
        if {[llength $launch] && [llength $capture]} {
            set skew [ns [expr {[dict get [lindex $capture end] arrival] - [dict get [lindex $launch end] arrival]}]]
        }
        set stages [llength [lsearch -all -index 1 $steps cell]]
        lappend lines "| $number | [ns [dict get $path slack]] | [dict get $path startpoint] | [dict get $path endpoint] |\
            [ns [dict get $path data_arrival_time]] | [ns [dict get $path required_time]] | $skew | $stages |"
        set first [lindex [dict get $path source_path] 0]
        set last [lindex [dict get $path source_path] end]
        set wire 0
        foreach step [lsearch -all -inline -index 1 $steps wire] {
            if {[lindex $step 4] ne ""} {
                incr wire [lindex $step 4]
            }
        }
        lappend notes "$number. [largest_steps $steps 3]" \
            "   from [location $first] to [location $last] um, $wire um of wire along the path"
    }
    lappend lines "" "Largest steps:" "" {*}$notes ""
    foreach line $lines {
        lappend ::report_lines $line
    }
    puts "paths: $title: [llength $paths] found, worst [ns [dict get [lindex $paths 0] slack] 4] ns"
}

proc compare_slack {a b} {
    return [expr {[dict get $a slack] < [dict get $b slack] ? -1 : [dict get $a slack] > [dict get $b slack]}]
}

# Find the SRAMs and the registers of the update loop and the rule compare
proc pins_named {cells port} {
    return [get_pins -of_objects $cells -filter "name == $port"]
}

if {$mode eq "func"} {
    set srams [get_cells -filter "ref_name =~ RM_IHPSG13_2P_*" *]
    set sram_inputs {}
    foreach pin [get_pins -of_objects $srams -filter "direction == input"] {
        if {![string match *_CLK [get_full_name $pin]]} {
            lappend sram_inputs $pin
        }
    }
    set sram_clocks [concat [pins_named $srams A_CLK] [pins_named $srams B_CLK]]
    set sram_outputs [get_pins -of_objects $srams -filter "direction == output"]
    set results [get_cells u_update?.result_word*]
    set hits [get_cells u_classifier.u_*.hits*]
    puts "paths: [llength $srams] SRAMs, [llength $results] result registers, [llength $hits] hit registers"
    if {![llength $srams] || ![llength $results] || ![llength $hits]} {
        error "cannot run: the layout lacks SRAMs, result registers or hit registers"
    }
}

# Report each kind of path
if {$mode eq "func"} {
    report_paths "setup, five worst" 5 -path_delay max -group_path_count 5
    report_paths "hold, five worst" 5 -path_delay min -group_path_count 5
    report_paths "setup into an SRAM input" 1 -path_delay max -to $sram_inputs
    report_paths "setup out of an SRAM output" 1 -path_delay max -from $sram_clocks -through $sram_outputs
    report_paths "setup into the add-and-forward result" 1 -path_delay max -to [pins_named $results D]
    report_paths "setup around the add-and-forward loop" 1 -path_delay max \
        -from [pins_named $results CLK] -to [pins_named $results D]
    report_paths "setup into the hit vector" 1 -path_delay max -to [pins_named $hits D]
} else {
    report_paths "setup, worst" 1 -path_delay max -group_path_count 1
    report_paths "hold, worst" 1 -path_delay min -group_path_count 1
}

# Give one field of a path point
proc field {point key} {
    if {![dict exists $point $key]} {
        error "cannot run: the timer gives no $key at [dict get $point pin]"
    }
    return [dict get $point $key]
}

proc ff {farads} {
    return [format %.1f [expr {$farads * 1e15}]]
}

# Measure the net that a stage drives
# The timer names no net at a port, so the next pin's net serves there. The length is the routed one
# where the database holds the net's wires, and the half-perimeter of its pins otherwise.
proc net_measures {point next min_max} {
    if {[dict exists $point net]} {
        set nets [get_nets -quiet [dict get $point net]]
    } else {
        set nets [get_nets -quiet [field $next net]]
    }
    if {[llength $nets] != 1} {
        error "cannot run: no single net at [field $point pin]"
    }
    set net [lindex $nets 0]
    set name [get_full_name $net]
    set wire [$net wire_capacitance [sta::cmd_scene] $min_max]
    set fanout 0
    foreach pin [sta::net_connected_pins_sorted $net] {
        if {[$pin is_load]} {
            incr fanout
        }
    }
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL"} {
        error "cannot run: net $name is not in the database"
    }
    if {[$db_net getWire] ne "NULL"} {
        sta::redirect_string_begin
        set failed [catch {report_wire_length -net $name -detailed_route} message]
        set text [sta::redirect_string_end]
        if {$failed || ![regexp {detailed route wire length: ([0-9.]+)um} $text -> length]} {
            error "cannot run: no routed length of $name: [expr {$failed ? $message : $text}]"
        }
        set length [format %.0f $length]
    } else {
        set box [$db_net getTermBBox]
        set microns [expr {double([$box dx] + [$box dy]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
        set length "[format %.0f $microns] (HPWL)"
    }
    return [list $wire $fanout $length]
}

# Tabulate each stage of a path
# A stage is the launch arc, each cell arc after it, or an input port with its driving cell.
proc stage_table {title path} {
    set min_max [dict get $path path_type]
    set points [dict get $path source_path]
    set launch [clock_points $path source_clock_path]
    set skew -
    set capture [clock_points $path target_clock_path]
    if {[llength $launch] && [llength $capture]} {
        set skew [ns [expr {[field [lindex $capture end] arrival] - [field [lindex $launch end] arrival]}]]
    }
    set lines [list "### $title" "" \
        "[ns [dict get $path slack]] ns from [dict get $path startpoint] to [dict get $path endpoint],\
        arrival [ns [dict get $path data_arrival_time]], required [ns [dict get $path required_time]], skew $skew" "" \
        "| | instance | cell | load fF | wire fF | slew ns | delay ns | fanout | span um | net um |" \
        "| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |"]
    set number 0
    for {set index 0} {$index < [llength $points] - 1} {incr index} {
        set point [lindex $points $index]
        set instance [dict get $point instance]
        set cell [dict get $point cell]
        if {$index == 0 && [llength $launch]} {
            set delay [expr {[field $point arrival] - [field [lindex $launch end] arrival]}]
        } elseif {$index == 0 && $instance eq ""} {
            set delay [field $point arrival]
            set instance [field $point pin]
            set cell "input port"
        } elseif {$index == 0} {
            error "cannot run: $title starts at [field $point pin] with no clock path"
        } elseif {$instance ne "" && $instance eq [dict get [lindex $points $index-1] instance]} {
            set delay [expr {[field $point arrival] - [field [lindex $points $index-1] arrival]}]
        } else {
            continue
        }
        set next [lindex $points $index+1]
        lassign [net_measures $point $next $min_max] wire fanout length
        incr number
        lappend lines "| $number | $instance | $cell | [ff [field $point capacitance]] | [ff $wire] |\
            [ns [field $point slew]] | [ns $delay] | $fanout | [span $point $next] | $length |"
    }
    if {!$number} {
        error "cannot run: no stage in $title"
    }
    return [concat $lines [list ""]]
}

# Name the group of a path from its startpoint and endpoint
# A path that starts or ends at any other port (resets, scan) is no register path.
proc group_of {start end} {
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    foreach pin [list $start $end] name [list $start_name $end_name] {
        if {[$pin is_top_level_port]} {
            return [expr {[dict exists $::port_groups $name] ? [dict get $::port_groups $name] : "port"}]
        }
    }
    if {[dict exists $::sram_names [string range $start_name 0 [string last / $start_name]-1]]} {
        return "SRAM read"
    }
    if {[dict exists $::sram_names [string range $end_name 0 [string last / $end_name]-1]]} {
        return "SRAM write"
    }
    if {[dict exists $::pin_groups $end_name]} {
        return [dict get $::pin_groups $end_name]
    }
    return "other register paths"
}

# Find the worst endpoint whose worst path lies in no group
# The timer lists the worst endpoints of one clock group at a time, so each group is searched deeper
# until it gives such an endpoint or runs out of endpoints.
proc other_path {title min_max} {
    set worst {}
    foreach group [sta::path_group_names] {
        if {$group in {asynchronous unconstrained}} {
            continue
        }
        set count 250
        while {1} {
            set ends [find_timing_paths -path_delay $min_max -path_group [list $group] -group_path_count $count \
                -sort_by_slack]
            set found {}
            foreach end $ends {
                if {[$end check_role] in {recovery removal}} {
                    continue
                }
                set start [[[$end path] start_path] pin]
                if {[group_of $start [$end pin]] eq "other register paths"} {
                    set found [list [$end slack] [$end pin] [get_full_name $start]]
                    break
                }
            }
            if {[llength $found] || [llength $ends] < $count} {
                break
            }
            set count [expr {$count * 4}]
        }
        if {[llength $found] && (![llength $worst] || [lindex $found 0] < [lindex $worst 0])} {
            set worst $found
        }
    }
    if {![llength $worst]} {
        error "no path for $title"
    }
    lassign $worst slack pin start
    set path [lindex [find_paths $title -path_delay $min_max -to $pin] 0]
    if {[dict get $path startpoint] ne $start} {
        error "cannot run: $title: the timer gives [dict get $path startpoint] and not $start for [get_full_name $pin]"
    }
    return $path
}

# Sort the ports and pins that set the groups apart
if {$mode eq "func"} {
    set host_inputs [get_ports {host_in_data[*] host_in_valid host_out_ready}]
    set host_outputs [get_ports {host_out_data[*] host_out_valid host_in_ready}]
    set capture_inputs [get_ports {dn_data[*] dn_valid dn_last up_data[*] up_valid up_last}]
    puts "paths: [llength $host_inputs] host inputs, [llength $host_outputs] host outputs,\
        [llength $capture_inputs] capture inputs"
    if {[llength $host_inputs] != 66 || [llength $host_outputs] != 66 || [llength $capture_inputs] != 132} {
        error "cannot run: the layout lacks some host or capture ports"
    }
    set port_groups {}
    foreach ports [list $host_inputs $host_outputs $capture_inputs] group {"host inputs" "host outputs" "capture ports"} {
        foreach port $ports {
            dict set port_groups [get_full_name $port] $group
        }
    }
    set pin_groups {}
    foreach pin [pins_named $hits D] {
        dict set pin_groups [get_full_name $pin] "rule compare"
    }
    foreach pin [pins_named $results D] {
        dict set pin_groups [get_full_name $pin] "add and forward"
    }
    set sram_names {}
    foreach sram $srams {
        dict set sram_names [get_full_name $sram] 1
    }
    set group_queries [list \
        "host inputs" [list -from $host_inputs] \
        "host outputs" [list -to $host_outputs] \
        "capture ports" [list -from $capture_inputs] \
        "rule compare" [list -to [pins_named $hits D]] \
        "SRAM read" [list -from $sram_clocks -through $sram_outputs] \
        "SRAM write" [list -to $sram_inputs] \
        "add and forward" [list -to [pins_named $results D]]]
} else {
    set group_queries [list shift {}]
}

# Time each group
set group_paths {}
dict for {group query} $group_queries {
    dict set group_paths $group [list \
        [lindex [find_paths "$group, setup" -path_delay max {*}$query] 0] \
        [lindex [find_paths "$group, hold" -path_delay min {*}$query] 0]]
}
if {$mode eq "func"} {
    dict set group_paths "other register paths" [list \
        [other_path "other register paths, setup" max] [other_path "other register paths, hold" min]]
}
set worst_hold [lindex [find_paths "hold, worst" -path_delay min] 0]

# Report the groups
lappend report_lines "## Path groups" "" "| group | setup slack | setup endpoint | hold slack | hold endpoint |" \
    "| --- | --- | --- | --- | --- |"
dict for {group paths} $group_paths {
    lassign $paths setup hold
    lappend report_lines "| $group | [ns [dict get $setup slack]] | [dict get $setup endpoint] |\
        [ns [dict get $hold slack]] | [dict get $hold endpoint] |"
    puts "paths: $group: worst setup [ns [dict get $setup slack] 4] ns at [dict get $setup endpoint],\
        worst hold [ns [dict get $hold slack] 4] ns at [dict get $hold endpoint]"
}
lappend report_lines ""

# Report the stages of the worst paths
lappend report_lines "## Stages of the worst paths" "" \
    "Loads are pin and wire capacitance in fF, and the wire column is the wire's part. Slews are at the stage's" \
    "output. An input port's delay is its arrival, which counts the input delay from its clock's reference." \
    "Spans run from the stage's output to the next pin of the path, and net lengths are routed unless marked" \
    "as half-perimeters (HPWL)." ""
dict for {group paths} $group_paths {
    lappend report_lines {*}[stage_table "$group, worst setup" [lindex $paths 0]]
}
lappend report_lines {*}[stage_table "worst hold" $worst_hold]
puts "paths: stages of [expr {[dict size $group_paths] + 1}] paths"

# Write the report
file mkdir [file dirname $report_file]
set file [open $report_file w]
puts $file [join $report_lines "\n"]
close $file
puts "paths: report in $report_file"
