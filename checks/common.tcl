# Layout check procedures

set check_dir [file dirname [file normalize [info script]]]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist}
set check_misses 0
set check_lines {}
set check_context ""

# Halos of the SRAMs
set halo_pin 5.0
set halo_other 10.0

# Record a line of the report and print it
proc report_line {{text ""}} {
    puts $text
    lappend ::check_lines $text
}

# Record a miss, with the corner and mode of a timing check
proc report_miss {text} {
    incr ::check_misses
    report_line "MISS: $::check_context$text"
}

# Print a table row by row
proc report_table {header rows} {
    report_line "| [join $header { | }] |"
    report_line "|[string repeat { --- |} [llength $header]]"
    foreach row $rows {
        report_line "| [join $row { | }] |"
    }
    report_line
}

# Give the value of an environment variable that must be set
proc check_setting {name} {
    if {![info exists ::env($name)] || $::env($name) == ""} {
        error "cannot run: $name is not set"
    }
    return $::env($name)
}

# Give a file named by an environment variable that must exist
proc check_file {name} {
    set path [check_setting $name]
    if {![file isfile $path]} {
        error "cannot run: $name names $path, which does not exist"
    }
    return $path
}

# Write the report and end with the verdict
proc check_finish {name} {
    set report_file [check_setting CHECK_REPORT]
    file mkdir [file dirname $report_file]
    if {$::check_misses} {
        report_line "$name: FAIL, [expr {$::check_misses == 1 ? "1 miss" : "$::check_misses misses"}]"
    } else {
        report_line "$name: PASS"
    }
    set file [open $report_file w]
    puts $file [join $::check_lines "\n"]
    close $file
    puts "report in $report_file"
    exit [expr {$::check_misses ? 1 : 0}]
}

# Read the Liberty views of one corner
# CHECK_CELL_LIBERTY names another folder for the standard cells' views, such as the flow platform's copy, which
# is an older revision than the kit's and gives other delays.
proc read_corner {corner} {
    set views {
        slow {slow_1p08V_125C slow_1p08V_125C}
        fast {fast_1p32V_m40C fast_1p32V_m55C}
    }
    if {![dict exists $views $corner]} {
        error "cannot run: no corner $corner, only [dict keys $views]"
    }
    lassign [dict get $views $corner] cell_view sram_view
    set cell_folder $::kit/sg13g2_stdcell/lib
    if {[info exists ::env(CHECK_CELL_LIBERTY)] && $::env(CHECK_CELL_LIBERTY) != ""} {
        set cell_folder $::env(CHECK_CELL_LIBERTY)
    }
    set cell_file $cell_folder/sg13g2_stdcell_$cell_view.lib
    if {![file isfile $cell_file]} {
        error "cannot run: no $cell_file"
    }
    read_liberty $cell_file
    set ::cell_liberty $cell_file
    foreach master $::sram_masters {
        read_liberty $::kit/sg13g2_sram/lib/${master}_$sram_view.lib
    }
}

# Read the database and apply a test case
# A case is a Tcl file in tests/cases that spoils the design in memory, so that a check can be seen to fail.
proc read_design {} {
    set database [check_file CHECK_DB]
    read_db $database
    set ::block [ord::get_db_block]
    set ::tech [ord::get_db_tech]
    set ::dbu [$::tech getDbUnitsPerMicron]
    report_line "design: $database"
    if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) != ""} {
        report_line "case: $::env(CHECK_CASE)"
        uplevel #0 [list source $::env(CHECK_CASE)]
    }
}

# Convert database units to microns
proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# Give a box in microns
proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Tell whether a master is a cell that counts for area
# Fill and decap cells are spacers and are left out.
proc counted_master {master} {
    return [expr {![$master isBlock] && [$master getType] != "CORE_SPACER"}]
}

# Find the SRAMs with their pin edges and halos
# The pin edge is the macro edge that the signal pins lie on, found from the placed pin shapes. Each entry
# holds the instance, its unit, its box, its orientation, its pin edge and its box grown by the halos.
proc find_srams {} {
    set srams {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        if {[$master getName] ni $::sram_masters} {
            error "cannot run: macro [$inst getName] is a [$master getName], which the checks do not know"
        }
        lassign [box_um [$inst getBBox]] x1 y1 x2 y2
        set edges [dict create west 0 east 0 south 0 north 0]
        set pins 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            lassign [box_um [$iterm getBBox]] px1 py1 px2 py2
            incr pins
            if {$px1 - $x1 < 1.0} { dict incr edges west }
            if {$x2 - $px2 < 1.0} { dict incr edges east }
            if {$py1 - $y1 < 1.0} { dict incr edges south }
            if {$y2 - $py2 < 1.0} { dict incr edges north }
        }
        set pin_edge [lindex [lsort -stride 2 -index 1 -integer -decreasing $edges] 0]
        if {[dict get $edges $pin_edge] != $pins} {
            report_miss "[$inst getName]: only [dict get $edges $pin_edge] of $pins signal pins lie on its $pin_edge edge"
        }
        set grow [dict create west $::halo_other east $::halo_other south $::halo_other north $::halo_other]
        dict set grow $pin_edge $::halo_pin
        set halo [list [expr {$x1 - [dict get $grow west]}] [expr {$y1 - [dict get $grow south]}] \
            [expr {$x2 + [dict get $grow east]}] [expr {$y2 + [dict get $grow north]}]]
        if {![regexp {^(u_update[0-9]|u_tracker)} [$inst getName] -> unit]} {
            error "cannot run: macro [$inst getName] belongs to no known unit"
        }
        lappend srams [dict create inst $inst name [$inst getName] unit $unit box [list $x1 $y1 $x2 $y2] \
            orient [$inst getOrient] pin_edge $pin_edge halo $halo]
    }
    return [lsort -command compare_west $srams]
}

proc compare_west {a b} {
    return [expr {[lindex [dict get $a box] 0] < [lindex [dict get $b box] 0] ? -1 : 1}]
}

# Area of a box inside a clip box
proc clipped_area {box clip} {
    lassign $box x1 y1 x2 y2
    lassign $clip cx1 cy1 cx2 cy2
    set width [expr {min($x2, $cx2) - max($x1, $cx1)}]
    set height [expr {min($y2, $cy2) - max($y1, $cy1)}]
    return [expr {$width > 0 && $height > 0 ? $width * $height : 0.0}]
}

# Area of the union of boxes inside a clip box
# Boxes are cut on the grid of all their edges, and each cell of the grid is counted once.
proc union_area {boxes clip} {
    lassign $clip cx1 cy1 cx2 cy2
    set xs [list $cx1 $cx2]
    set ys [list $cy1 $cy2]
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        lappend xs [expr {min(max($x1, $cx1), $cx2)}] [expr {min(max($x2, $cx1), $cx2)}]
        lappend ys [expr {min(max($y1, $cy1), $cy2)}] [expr {min(max($y2, $cy1), $cy2)}]
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set mx [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2}]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set my [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2}]
            foreach box $boxes {
                lassign $box x1 y1 x2 y2
                if {$mx > $x1 && $mx < $x2 && $my > $y1 && $my < $y2} {
                    set area [expr {$area + ([lindex $xs $i+1] - [lindex $xs $i]) * ([lindex $ys $j+1] - [lindex $ys $j])}]
                    break
                }
            }
        }
    }
    return $area
}

# Tell whether a master passes data straight through
proc passes_data {master} {
    set name [$master getName]
    if {![info exists ::passes($name)]} {
        set cell [lindex [get_lib_cells */$name] 0]
        set ::passes($name) [expr {$cell != "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
    }
    return $::passes($name)
}

# Convert a database name to the timer's
# Names in the database escape brackets, and names in the timer do not.
proc timer_name {name} {
    return [string map {"\\\[" "\[" "\\\]" "\]"} $name]
}

# Name a number with fixed digits
proc fixed {value {digits 2}} {
    return [format "%.${digits}f" $value]
}

# Time the design of one corner and mode
# The constraints are read once the parasitics are in place, because the host budgets count from the mean clock
# arrival, and the parasitics are loaded again after them, since a later set_load is timed wrongly until then.
# The result tells where the parasitics came from.
proc read_timing {} {
    set corner [check_setting CHECK_CORNER]
    set ::check_context "$corner: "
    if {[info exists ::env(CHECK_MODE)]} {
        set ::check_context "$::env(CHECK_MODE) at $corner: "
    }
    read_corner $corner
    read_design
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    set source [load_parasitics]
    set ::clock_tree_built 1
    read_sdc [check_file CHECK_SDC]
    set_propagated_clock [all_clocks]
    load_parasitics
    if {[string match "read from*" $source]} {
        append source ", [unannotated_nets] driven nets left out"
    }
    report_line "corner: $corner, constraints: $::env(CHECK_SDC)"
    report_line "parasitics: $source"
    report_line
    return $source
}

# Load the parasitics of the database
# A SPEF from the route stage or sign-off is read where make names one. A routed design without one is
# extracted here with the platform's rules, and a design without wires is estimated from the placement.
proc load_parasitics {} {
    if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) != ""} {
        set spef [check_file CHECK_SPEF]
        read_spef $spef
        return "read from $spef"
    }
    if {[design_is_routed]} {
        set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
        extract_parasitics -for_timing -ext_model_file $rules
        return "extracted in this session with the nominal rules $rules, since the stage wrote no SPEF"
    }
    estimate_parasitics -placement
    return "estimated from the placement"
}

# Count the driven nets that the SPEF leaves without parasitics
# Drivers with no load, such as the unused SRAM outputs, are not in a SPEF and do not count. Any other one
# means that the SPEF is not of this layout.
proc unannotated_nets {} {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found ([0-9]+) unannotated drivers} $text -> count]} {
        error "cannot run: the annotation report has no count of unannotated drivers"
    }
    set driven 0
    foreach line [split $text "\n"] {
        if {![regexp {^\s+(\S+)$} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet [string map {"\[" "\\\[" "\]" "\\\]"} $name]]
        if {$pin == ""} {
            error "cannot run: no pin $name, which the annotation report names"
        }
        set net [get_property $pin net]
        if {$net != "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            incr driven
        }
    }
    if {$driven} {
        report_miss "$driven driven nets have no parasitics in the SPEF"
    }
    return $driven
}

# Give the late and early rising arrival at a pin
proc rise_arrival {pin} {
    return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
