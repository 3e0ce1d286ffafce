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

# Report the worst paths of one kind
# Recovery and removal are left out, because they time the reset trees and not the data paths. Each
# endpoint is listed once, with its worst path.
proc report_paths {title count args} {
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
    set paths [lrange [lsort -command compare_slack [dict values $found]] 0 $count-1]
    if {![llength $paths]} {
        error "no path for $title"
    }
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

# Write the report
file mkdir [file dirname $report_file]
set file [open $report_file w]
puts $file [join $report_lines "\n"]
close $file
puts "paths: report in $report_file"
