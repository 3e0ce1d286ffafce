# Delay cell check

source [file join [file dirname [info script]] common.tcl]
source [check_file CHECK_SETTINGS]

# Targets
if {![info exists delay_cell_wire_limits] || ![dict size $delay_cell_wire_limits]} {
    error "cannot run: $::env(CHECK_SETTINGS) sets no delay_cell_wire_limits"
}
dict for {master limit} $delay_cell_wire_limits {
    if {![string is double -strict $limit] || $limit <= 0} {
        error "cannot run: the wire limit of $master is $limit, not a length in um"
    }
}
set delay_pattern sg13g2_dlygate*

# Steps that add delay cells, by the names that they give them
# Hold repair and the SRAM input step are where delay cells belong. The others are listed so that a delay cell
# used as a repeater shows its origin.
set causes {
    {^sram_hold} "SRAM input delay"
    {^scan_hold} "scan input delay"
    {^hold} "hold repair"
    {^(load_slew|max_cap|max_length|fanout)} "slew and load repair"
    {^(rebuffer|split|gain|clone)} "setup repair"
}
set cause_order [concat [dict values $causes] other]

# Read the final layout
read_design

# Give an instance name without the escapes of the database
proc plain_name {inst} {
    return [string map {"\\" ""} [$inst getName]]
}

# Give the centre of a pin or port in microns
proc pin_centre {term} {
    lassign [box_um [$term getBBox]] x1 y1 x2 y2
    return [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
}

# Name a load pin or port
proc load_name {term} {
    if {[string match "*dbBTerm" $term]} {
        return "port [$term getName]"
    }
    return "[plain_name [$term getInst]]/[[$term getMTerm] getName]"
}

# Record a line in the report without printing it
proc report_quiet {text} {
    lappend ::check_lines $text
}

# Give the step that added a cell
proc cause_of {name} {
    foreach {pattern cause} $::causes {
        if {[regexp $pattern $name]} {
            return $cause
        }
    }
    return other
}

# Tell routed from placed
# A database is taken as routed when any signal net has a wire, and each net is then measured along its wire.
set clock_nets 0
set wired_nets 0
foreach net [$block getNets] {
    switch [$net getSigType] {
        CLOCK { incr clock_nets }
        SIGNAL { if {[$net getWire] != "NULL"} { incr wired_nets } }
    }
}
if {!$clock_nets} {
    error "cannot run: no net of the layout is marked as a clock net, so the trees cannot be told apart"
}
set routed [expr {$wired_nets > 0}]
report_line "wire lengths: [expr {$routed ? "routed, along each net's wire" : "not routed, half-perimeter of each net's pins"}]"

# Find the delay cells
# Cells on clock nets, and the tree stage's padding (clock_pad_*), belong to the trees.
set tree_cells [dict create]
set cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match $delay_pattern $master]} {
        continue
    }
    if {![dict exists $delay_cell_wire_limits $master]} {
        error "cannot run: the layout holds $master, for which delay_cell_wire_limits gives no limit"
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {[string match clock_pad_* [plain_name $inst]]
        || ($input != "NULL" && [$input getSigType] == "CLOCK")
        || ($output != "NULL" && [$output getSigType] == "CLOCK")} {
        dict incr tree_cells $master
        continue
    }
    lappend cells $inst
}

# Measure each cell's net
set rows {}
set unwired 0
foreach inst $cells {
    set name [plain_name $inst]
    set master [[$inst getMaster] getName]
    set limit [dict get $delay_cell_wire_limits $master]
    set driver [$inst findITerm X]
    set net [$driver getNet]
    if {$net == "NULL"} {
        lappend rows [list $name $master [cause_of $name] - 0.0 "no net" $limit 0 - 0.0 {}]
        continue
    }

    # Find the loads and the farthest one
    # Distances run from the driving pin to each load pin, centre to centre, along x and y.
    lassign [pin_centre $driver] x y
    set xs [list $x]
    set ys [list $y]
    set loads {}
    set farthest -
    set distance 0.0
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        if {[string match "*dbBTerm" $term]} {
            if {[$term getIoType] != "OUTPUT"} {
                continue
            }
        } elseif {![$term isInputSignal]} {
            continue
        }
        lassign [pin_centre $term] load_x load_y
        lappend xs $load_x
        lappend ys $load_y
        lappend loads [load_name $term]
        set reach [expr {abs($load_x - $x) + abs($load_y - $y)}]
        if {$reach > $distance || $farthest == "-"} {
            set distance $reach
            set farthest [load_name $term]
        }
    }

    # Take the wire, or the half-perimeter where there is none
    set wire [$net getWire]
    if {$wire != "NULL"} {
        set length [um [$wire getLength]]
        set measure routed
    } else {
        set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set measure [expr {$routed ? "half-perimeter, no wire" : "half-perimeter"}]
        if {$routed} {
            incr unwired
        }
    }
    lappend rows [list $name $master [cause_of $name] [$net getName] $length $measure $limit [llength $loads] \
        $farthest $distance [lsort -dictionary $loads]]
}
set rows [lsort -real -decreasing -index 4 $rows]

# Judge each cell against its limit
set over [dict create]
set longest [dict create]
set counts [dict create]
set listed {}
foreach row $rows {
    lassign $row name master cause net length measure limit load_count farthest distance loads
    dict incr counts "$cause $master"
    dict incr counts $cause
    if {![dict exists $longest $cause] || $length > [dict get $longest $cause]} {
        dict set longest $cause $length
    }
    set verdict met
    if {$length > $limit} {
        dict incr over $cause
        set verdict over
        report_miss "$name ($master, $cause) drives $net: [fixed $length 1] um of wire ($measure), limit $limit um,\
            farthest load $farthest at [fixed $distance 1] um"
    }
    lappend listed [list $name $master $cause $net [fixed $length 1] $measure $limit $load_count $farthest \
        [fixed $distance 1] $verdict [join $loads " "]]
}

# Summarize by cause
set masters [lsort [dict keys $delay_cell_wire_limits]]
set summary {}
foreach cause $cause_order {
    set row [list $cause]
    foreach master $masters {
        lappend row [expr {[dict exists $counts "$cause $master"] ? [dict get $counts "$cause $master"] : 0}]
    }
    lappend row [expr {[dict exists $counts $cause] ? [dict get $counts $cause] : 0}] \
        [expr {[dict exists $over $cause] ? [dict get $over $cause] : 0}] \
        [expr {[dict exists $longest $cause] ? [fixed [dict get $longest $cause] 1] : "-"}]
    lappend summary $row
}
set row [list "clock trees, not judged"]
foreach master $masters {
    lappend row [expr {[dict exists $tree_cells $master] ? [dict get $tree_cells $master] : 0}]
}
lappend row [tcl::mathop::+ 0 {*}[dict values $tree_cells]] - -
lappend summary $row
report_line "## Delay cells by the step that added them"
report_table [concat cause $masters [list cells "over limit" "longest um"]] $summary
report_line "limits: [join [lmap master $masters {expr {"$master [dict get $delay_cell_wire_limits $master] um"}}] {, }]"
report_line "delay cells outside the trees: [llength $rows], [tcl::mathop::+ 0 {*}[dict values $over]] over their limit"
if {$unwired} {
    report_line "nets without a wire in the routed layout, measured by half-perimeter: $unwired"
}
report_line

# Print the longest five
report_line "## Longest wires"
report_table {cell master cause net "length um" "load pins" "farthest load" "farthest um"} \
    [lmap row [lrange $listed 0 4] {lmap index {0 1 2 3 4 7 8 9} {lindex $row $index}}]

# Write every cell to the report
report_quiet "## Every delay cell outside the clock trees, longest wire first"
report_quiet "| cell | master | cause | net | length um | measured | limit um | load pins | farthest load | farthest um | verdict | loads |"
report_quiet "|[string repeat { --- |} 12]"
foreach row $listed {
    report_quiet "| [join $row { | }] |"
}
report_quiet ""

check_finish check-delay-cells
