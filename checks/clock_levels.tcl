# Clock arrival by tree level

source [file join [file dirname [info script]] common.tcl]

set core_clock core_clk
set wide_gate_span 400.0
set wide_gate_pins 8
set tap_pattern core_tap_*
set worst_groups 5
set worst_hops 5

# Read the layout with its own parasitics
# An extraction or estimate in this session would not be the layout's own, so a missing SPEF stops the run.
check_file CHECK_SPEF
set mode [check_setting CHECK_MODE]
read_timing
report_line "mode: $mode, cells: $cell_liberty"
report_line
if {$check_misses} {
    error "cannot run: $check_misses driven nets have no parasitics in $::env(CHECK_SPEF)"
}
set report_base [file rootname [check_setting CHECK_REPORT]]

# Give the pins of a net that a clock can pass to
# Cells without an output, such as antenna diodes, take no part in a tree.
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [output_pin [$iterm getInst]] ne "NULL"} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

# Tell how a cell treats a clock at its input
proc clock_role {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return sink
    }
    if {[$inst findITerm GCLK] ne "NULL"} {
        return gate
    }
    if {[passes_data $master]} {
        return buffer
    }
    if {[$inst findITerm A0] ne "NULL" && [$inst findITerm A1] ne "NULL" && [$inst findITerm X] ne "NULL"} {
        return mux
    }
    return sink
}

# Walk a clock network from a net
# Buffers, inverters, delay cells, muxes and clock gates pass the clock on. Each cell gets its role, its input
# pin, its driver and its loads, and the sink pins reached are returned.
proc walk_clock {root} {
    set sinks {}
    set queue [list $root ""]
    while {[llength $queue]} {
        set queue [lassign $queue net driver]
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            set name [$inst getName]
            if {[info exists ::role($name)]} {
                continue
            }
            set role [clock_role $inst]
            if {$role eq "sink"} {
                lappend sinks $iterm
                set ::sink_driver([$iterm getName]) $driver
                if {$driver ne ""} {
                    lappend ::sink_pins($driver) $iterm
                }
                continue
            }
            set ::role($name) $role
            set ::cell_inst($name) $inst
            set ::input_pin($name) $iterm
            set ::cell_driver($name) $driver
            set ::children($name) {}
            set ::sink_pins($name) {}
            if {$driver ne ""} {
                lappend ::children($driver) $name
            }
            set output [expr {$role eq "gate" ? [$inst findITerm GCLK] : [output_pin $inst]}]
            set ::output_iterm($name) $output
            if {[$output getNet] ne "NULL"} {
                lappend queue [$output getNet] $name
            }
        }
    }
    return $sinks
}

# Describe where the clock of a pin stops
proc clock_stop {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return "[timer_name [$iterm getName]] is unconnected"
        }
        set driver "NULL"
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq "NULL"} {
            return "net [timer_name [$net getName]] has no driver"
        }
        set inst [$driver getInst]
        set next "NULL"
        foreach other [$inst getITerms] {
            if {[$other isInputSignal] && [[$other getMTerm] getName] in {A A0 CLK}} {
                set next $other
                break
            }
        }
        if {$next eq "NULL"} {
            return "[timer_name [$inst getName]] ([[$inst getMaster] getName]) has no clock input"
        }
        set iterm $next
    }
    return "no port within 64 cells"
}

# Give a pin's late rising arrival
# A pin that the timer gives no arrival stops the run, because its level could not be placed.
proc late_arrival {iterm} {
    set name [$iterm getName]
    if {![info exists ::arrival_cache($name)]} {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            error "cannot run: the timer has no pin [timer_name $name]"
        }
        set value [get_property $pin arrival_max_rise]
        if {![string is double -strict $value] || abs($value) > 1e3} {
            error "cannot run: no clock arrival at [timer_name $name] (the timer gives '$value')"
        }
        set ::arrival_cache($name) $value
    }
    return $::arrival_cache($name)
}

# Give the centre of a pin in microns
proc pin_centre {iterm} {
    lassign [box_um [$iterm getBBox]] x1 y1 x2 y2
    return [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
}

# Give the centre of a cell in microns
proc center_um {inst} {
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    return [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
}

# Give the half perimeter of some points
proc half_perimeter {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc median {values} {
    set values [lsort -real $values]
    set count [llength $values]
    if {$count % 2} {
        return [lindex $values [expr {$count / 2}]]
    }
    return [expr {([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}]
}

# Give the largest of some figures, or a dash for none
proc largest {values digits} {
    if {![llength $values]} {
        return -
    }
    return [fixed [tcl::mathfunc::max {*}$values] $digits]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Give the nearest cell above a cell that a test accepts
proc nearest_above {name test} {
    while {$name ne ""} {
        if {[{*}$test $name]} {
            return $name
        }
        set name $::cell_driver($name)
    }
    return ""
}

proc is_tap {name} {
    return [string match $::tap_pattern $name]
}

proc is_gate {name} {
    return [expr {$::role($name) eq "gate"}]
}

# Walk the core clock
set core_port [$block findBTerm $core_clock]
if {$core_port eq "NULL" || [$core_port getNet] eq "NULL"} {
    error "cannot run: the layout has no connected port $core_clock"
}
set core_sinks [walk_clock [$core_port getNet]]
set core_cells [array names role]
puts "clock-levels: [llength $core_cells] cells and [llength $core_sinks] clock pins below $core_clock"

# Walk the clocks of this mode
# Every register clock pin of the layout must be reached from a clock port, so that a tree cut off from its
# clock stops the run.
set reached {}
foreach iterm $core_sinks {
    dict set reached [$iterm getName] 1
}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set port [$block findBTerm [get_full_name $source]]
        if {$port ne "NULL" && [$port getNet] ne "NULL"} {
            foreach iterm [walk_clock [$port getNet]] {
                dict set reached [$iterm getName] 1
            }
        }
    }
}
set unreached {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm eq "NULL"} {
        error "cannot run: the layout has no pin [get_full_name $pin], which the timer lists"
    }
    set cell [lindex [get_lib_cells */[[[$iterm getInst] getMaster] getName]] 0]
    if {![get_property $cell is_clock_gate] && ![dict exists $reached [$iterm getName]]} {
        lappend unreached $iterm
    }
}
if {[llength $unreached]} {
    set first [lindex $unreached 0]
    error "cannot run: [llength $unreached] register clock pins are reached from no clock port,\
        the first [timer_name [$first getName]], where [clock_stop $first]"
}

# Sort the register clock pins of the core clock
# SRAM clock pins are left out, since they are clocked early by design and pass no tap.
set registers {}
foreach iterm $core_sinks {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        continue
    }
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin eq "" || ![get_property $pin is_register_clock]} {
        error "cannot run: $core_clock reaches [timer_name [$iterm getName]], which is no register clock pin"
    }
    lappend registers $iterm
}
if {$mode eq "func"} {
    set timed 0
    foreach pin [all_registers -clock $core_clock -clock_pins -edge_triggered] {
        set cell [lindex [get_lib_cells */[get_name [get_property [get_property $pin instance] cell]]] 0]
        if {![get_property $cell is_clock_gate] && ![get_property $cell is_macro] && ![get_property $cell is_memory]} {
            incr timed
        }
    }
    if {$timed != [llength $registers]} {
        error "cannot run: the timer clocks $timed registers by $core_clock, and its network reaches\
            [llength $registers]"
    }
}

# Find the wide gated groups
# A gate is wide when its register clock pins, taken at their cells' centres, span more than 400 um of half
# perimeter, as the tree stage decides.
proc registers_below {name} {
    set pins $::sink_pins($name)
    foreach child $::children($name) {
        if {$::role($child) eq "gate"} {
            set above [nearest_above $::cell_driver($child) is_gate]
            error "cannot run: gate [timer_name $child] stands below gate [timer_name $above]"
        }
        lappend pins {*}[registers_below $child]
    }
    return $pins
}

set gates {}
set wide_gates {}
foreach name [lsort -dictionary $core_cells] {
    if {$role($name) ne "gate"} {
        continue
    }
    lappend gates $name
    set pins [registers_below $name]
    set group_pins($name) $pins
    if {[llength $pins] <= $wide_gate_pins} {
        continue
    }
    set span [half_perimeter [lmap iterm $pins {center_um [$iterm getInst]}]]
    set group_span($name) $span
    if {$span > $wide_gate_span} {
        lappend wide_gates $name
    }
}
if {![llength $wide_gates]} {
    error "cannot run: no gate of $core_clock drives registers over more than $wide_gate_span um"
}
puts "clock-levels: [llength $gates] clock gates, [llength $wide_gates] of them wide"

# Place every cell of a wide tree on its level
# Levels count up from the leaves, which drive clock pins alone. A cell with one load that is another cell
# is a pad and stands on the level of the cell that it delays. A cell that drives clock pins and cells at
# once, or another gate, has no level.
proc tree_level {name} {
    if {[info exists ::level($name)]} {
        return $::level($name)
    }
    set kids $::children($name)
    set pins $::sink_pins($name)
    foreach kid $kids {
        if {$::role($kid) ne "buffer"} {
            error "cannot run: [timer_name $name] drives [timer_name $kid], a $::role($kid), so its level cannot be\
                placed"
        }
    }
    if {[llength $kids] && [llength $pins]} {
        error "cannot run: [timer_name $name] drives [llength $pins] clock pins and [llength $kids] cells, so its level\
            cannot be placed"
    }
    if {![llength $kids] && ![llength $pins]} {
        error "cannot run: [timer_name $name] drives nothing, so its level cannot be placed"
    }
    if {[llength $pins]} {
        set ::level_kind($name) leaf
        set ::level($name) 0
    } elseif {[llength $kids] == 1} {
        set ::level_kind($name) pad
        set ::level($name) [tree_level [lindex $kids 0]]
    } else {
        set levels [lmap kid $kids {tree_level $kid}]
        set ::level_kind($name) buffer
        set ::level($name) [expr {1 + [tcl::mathfunc::max {*}$levels]}]
        if {[tcl::mathfunc::min {*}$levels] != [tcl::mathfunc::max {*}$levels]} {
            lappend ::uneven $name
        }
    }
    return $::level($name)
}

# Name a level for the tables
# The sort key puts the gate first and the registers last.
proc level_name {kind level} {
    switch $kind {
        clk { return [list 0 "gate CLK"] }
        gclk { return [list 1 "gate GCLK"] }
        gate_pad { return [list 2 "pads behind the gate"] }
        drive { return [list 3 "drive buffer"] }
        registers { return [list 1000 "registers"] }
    }
    set key [expr {999 - 2 * $level}]
    set title [expr {$level ? "level $level" : "leaves"}]
    if {$kind eq "pad"} {
        return [list [expr {$key - 1}] "pads above [expr {$level ? "level $level" : "the leaves"}]"]
    }
    return [list $key $title]
}

set uneven {}
foreach gate $wide_gates {
    set loads $children($gate)
    if {[llength $loads] != 1 || [llength $sink_pins($gate)]} {
        error "cannot run: gate [timer_name $gate] drives [llength $loads] cells and [llength $sink_pins($gate)] clock\
            pins, so its drive buffer cannot be placed"
    }
    set name [lindex $loads 0]
    set pads {}
    while {[llength $children($name)] == 1 && ![llength $sink_pins($name)]} {
        lappend pads $name
        set name [lindex $children($name) 0]
    }
    if {[tree_level $name] < 1} {
        error "cannot run: the drive buffer [timer_name $name] of gate [timer_name $gate] drives clock pins, so no\
            level lies between it and the registers"
    }
    set drive($gate) $name
    set cells {}
    set queue [list $name]
    while {[llength $queue]} {
        set queue [lassign $queue cell]
        lappend cells $cell
        lappend queue {*}$children($cell)
    }
    set group_cells($gate) $cells
    foreach cell $pads {
        set level_label($cell) [level_name gate_pad 0]
    }
    foreach cell $cells {
        if {$cell eq $name} {
            set level_label($cell) [level_name drive 0]
        } else {
            set level_label($cell) [level_name $level_kind($cell) $level($cell)]
        }
    }
    set gate_pads($gate) $pads
}
puts "clock-levels: levels placed, [llength $uneven] buffers whose loads stand on different levels"

# Find each register's tap and gate
set register_class {}
foreach iterm $registers {
    set name [$iterm getName]
    set driver $sink_driver($name)
    set tap [nearest_above $driver is_tap]
    if {$tap eq ""} {
        error "cannot run: no tap ($tap_pattern) stands above [timer_name $name]"
    }
    set gate [nearest_above $driver is_gate]
    set class ungated
    if {$gate ne ""} {
        set class [expr {$gate in $wide_gates ? "wide gated" : "other gated"}]
    }
    dict set register_class $name [list $tap $gate $class]
}

# Read a cell's figures
# The load is the pin and wire capacitance of the net that the cell drives, at this corner, and the spans
# are half perimeters of its load pins, without and with its own output pin.
proc cell_figures {name} {
    set output $::output_iterm($name)
    set loads [net_loads [$output getNet]]
    set points [lmap iterm $loads {pin_centre $iterm}]
    set span [half_perimeter $points]
    set span_with [half_perimeter [concat $points [list [pin_centre $output]]]]
    set pin [get_pins [$output getName]]
    set net [get_property $pin net]
    set load [expr {[$net capacitance [sta::cmd_scene] max] * 1e15}]
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        error "cannot run: no slew at [timer_name [$output getName]]"
    }
    return [dict create input [late_arrival $::input_pin($name)] output [late_arrival $output] slew $slew \
        load $load fanout [llength $loads] span $span span_with $span_with]
}

# Tabulate the levels of every wide gate
# Each level gives the count, earliest, latest and mean late rising arrival at the input pins of its cells,
# or at the pins themselves for the gate and the registers.
proc level_row {label arrivals} {
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    return [dict create label $label count [llength $arrivals] earliest $earliest latest $latest \
        mean [mean $arrivals] spread [expr {$latest - $earliest}]]
}

if {$mode eq "func"} {
    set buffer_lines [list [join {gate level cell master x_um y_um input_ns output_ns slew_ns load_ff fanout \
        span_um span_with_cell_um} \t]]
    set level_lines [list [join {gate tap level count earliest_ns latest_ns mean_ns spread_ns worst_span_um \
        worst_load_ff worst_slew_ns} \t]]
    foreach gate $wide_gates {
        set gate_inst $cell_inst($gate)
        set rows {}
        dict set rows [level_name clk 0] [list [late_arrival [$gate_inst findITerm CLK]]]
        dict set rows [level_name gclk 0] [list [late_arrival [$gate_inst findITerm GCLK]]]
        set figures {}
        foreach cell [concat $gate_pads($gate) $group_cells($gate)] {
            set cell_data [cell_figures $cell]
            dict set figures $cell $cell_data
            dict lappend rows $level_label($cell) [dict get $cell_data input]
            lassign [center_um $cell_inst($cell)] x y
            lappend buffer_lines [join [list [timer_name $gate] [lindex $level_label($cell) 1] [timer_name $cell] \
                [[$cell_inst($cell) getMaster] getName] [fixed $x 1] [fixed $y 1] \
                [fixed [dict get $cell_data input] 4] [fixed [dict get $cell_data output] 4] \
                [fixed [dict get $cell_data slew] 4] [fixed [dict get $cell_data load] 1] [dict get $cell_data fanout] \
                [fixed [dict get $cell_data span] 0] [fixed [dict get $cell_data span_with] 0]] \t]
        }
        dict set rows [level_name registers 0] [lmap iterm $group_pins($gate) {late_arrival $iterm}]
        set table {}
        foreach key [lsort -integer -index 0 [dict keys $rows]] {
            set row [level_row [lindex $key 1] [dict get $rows $key]]
            set cells [lmap cell [dict keys $figures] {expr {$level_label($cell) eq $key ? $cell : [continue]}}]
            foreach figure {span span_with load slew} {
                dict set row $figure [lmap cell $cells {dict get $figures $cell $figure}]
            }
            dict set row key $key
            lappend table $row
        }
        set gate_levels($gate) $table
        set tap [lindex [dict get $register_class [[lindex $group_pins($gate) 0] getName]] 0]
        set gate_tap($gate) $tap
        foreach row $table {
            lappend level_lines [join [list [timer_name $gate] [timer_name $tap] [dict get $row label] \
                [dict get $row count] [fixed [dict get $row earliest] 4] [fixed [dict get $row latest] 4] \
                [fixed [dict get $row mean] 4] [fixed [dict get $row spread] 4] [largest [dict get $row span] 0] \
                [largest [dict get $row load] 1] [largest [dict get $row slew] 4]] \t]
        }
    }
    puts "clock-levels: [expr {[llength $buffer_lines] - 1}] cells of the wide trees measured"
}

# Write a list beside the report
proc write_list {suffix lines} {
    set path $::report_base$suffix
    file mkdir [file dirname $path]
    set file [open $path w]
    puts $file [join $lines "\n"]
    close $file
    lappend ::written $path
    return $path
}
set written {}

# Report the core clock's registers
if {$mode eq "func"} {
    set arrivals {}
    set register_lines [list [join {pin arrival_ns class tap gate leaf x_um y_um} \t]]
    foreach iterm $registers {
        set name [$iterm getName]
        set arrival [late_arrival $iterm]
        lassign [dict get $register_class $name] tap gate class
        lappend arrivals [list $name $arrival]
        lassign [pin_centre $iterm] x y
        lappend register_lines [join [list [timer_name $name] [fixed $arrival 4] $class [timer_name $tap] \
            [expr {$gate eq "" ? "-" : [timer_name $gate]}] [timer_name $sink_driver($name)] [fixed $x 1] \
            [fixed $y 1]] \t]
    }
    set arrivals [lsort -real -index 1 $arrivals]
    set values [lmap entry $arrivals {lindex $entry 1}]
    set rows {}
    foreach which {earliest latest} entry [list [lindex $arrivals 0] [lindex $arrivals end]] {
        lassign $entry name arrival
        lassign [dict get $register_class $name] tap gate class
        lappend rows [list $which [fixed $arrival 3] [timer_name $name] [timer_name $tap] \
            [expr {$gate eq "" ? "-" : [timer_name $gate]}] $class]
    }
    report_line "## Register clock pins of $core_clock"
    report_line
    report_line "[llength $registers] register clock pins, mean arrival [fixed [mean $values] 3] ns, spread\
        [fixed [expr {[lindex $values end] - [lindex $values 0]}] 3] ns. Arrivals are late rising arrivals with the\
        constraints' derates."
    report_line
    report_table {register "arrival ns" pin tap gate class} $rows
    write_list _registers.tsv $register_lines
}

# Summarise the levels over the wide groups
# A level's spread is taken inside each group. Spans, loads and slews are taken over the cells of the level
# in every group.
if {$mode eq "func"} {
    set summary {}
    set group_count [llength $wide_gates]
    foreach gate $wide_gates {
        foreach row $gate_levels($gate) {
            set key [dict get $row key]
            dict lappend summary $key [list $gate $row]
        }
    }
    set rows {}
    foreach key [lsort -integer -index 0 [dict keys $summary]] {
        set entries [dict get $summary $key]
        set spreads [lmap entry $entries {dict get [lindex $entry 1] spread}]
        set worst [lindex [lsort -real -decreasing -index 1 [lmap entry $entries {
            list [lindex $entry 0] [dict get [lindex $entry 1] spread]
        }]] 0]
        set pins [tcl::mathop::+ {*}[lmap entry $entries {dict get [lindex $entry 1] count}]]
        set spans [concat {*}[lmap entry $entries {dict get [lindex $entry 1] span}]]
        set spans_with [concat {*}[lmap entry $entries {dict get [lindex $entry 1] span_with}]]
        set loads [concat {*}[lmap entry $entries {dict get [lindex $entry 1] load}]]
        set slews [concat {*}[lmap entry $entries {dict get [lindex $entry 1] slew}]]
        set means [lmap entry $entries {dict get [lindex $entry 1] mean}]
        set worst_name [expr {$pins > [llength $entries] ? [timer_name [lindex $worst 0]] : "-"}]
        set row [list [lindex $key 1] [llength $entries] $pins [fixed [median $means] 3] [fixed [median $spreads] 3] \
            [fixed [lindex $worst 1] 3] $worst_name]
        if {[llength $spans]} {
            lappend row [fixed [median $spans] 0] [fixed [tcl::mathfunc::max {*}$spans] 0] \
                [fixed [tcl::mathfunc::max {*}$spans_with] 0] [fixed [median $loads] 1] \
                [fixed [tcl::mathfunc::max {*}$loads] 1] [fixed [tcl::mathfunc::max {*}$slews] 3]
        } else {
            lappend row - - - - - -
        }
        lappend rows $row
    }
    set above [tcl::mathop::+ {*}[lmap gate $wide_gates {
        llength [lmap cell $group_cells($gate) {
            expr {$level_kind($cell) eq "buffer" && $cell ne $drive($gate) ? $cell : [continue]}
        }]
    }]]
    set wide_registers [tcl::mathop::+ {*}[lmap gate $wide_gates {llength $group_pins($gate)}]]
    set leaves [tcl::mathop::+ {*}[lmap gate $wide_gates {
        llength [lmap cell $group_cells($gate) {expr {$level_kind($cell) eq "leaf" ? $cell : [continue]}}]
    }]]
    set pads [tcl::mathop::+ {*}[lmap gate $wide_gates {
        expr {[llength $gate_pads($gate)] + [llength [lmap cell $group_cells($gate) {
            expr {$level_kind($cell) eq "pad" ? $cell : [continue]}
        }]]}
    }]]
    report_line "## Wide gated groups by level"
    report_line
    report_line "$group_count wide groups hold $wide_registers register clock pins. Their trees have $group_count drive\
        buffers, $above buffers between those and the leaves, $leaves leaves and $pads pads, and [llength $uneven]\
        buffers drive cells on different levels. A level's spread is the latest less the earliest arrival inside one\
        group. Spans are the half perimeter of a cell's load pins, and with its own output pin in the last span column."
    report_line
    report_table {level groups pins "median mean ns" "median spread ns" "worst spread ns" "worst group" \
        "median span um" "worst span um" "worst span with cell um" "median load fF" "worst load fF" \
        "worst slew ns"} $rows

    # Report the groups with the widest register spread
    set order [lsort -real -decreasing -index 1 [lmap gate $wide_gates {
        list $gate [dict get [lindex $gate_levels($gate) end] spread]
    }]]
    report_line "The $worst_groups groups with the widest register spread follow, and then every group in one line."
    report_line
    foreach entry [lrange $order 0 $worst_groups-1] {
        set gate [lindex $entry 0]
        report_line "### [timer_name $gate]"
        report_line
        report_line "tap [timer_name $gate_tap($gate)], [llength $group_pins($gate)] registers over\
            [fixed $group_span($gate) 0] um, drive buffer [timer_name $drive($gate)]"
        report_line
        set rows {}
        foreach row $gate_levels($gate) {
            lappend rows [list [dict get $row label] [dict get $row count] [fixed [dict get $row earliest] 3] \
                [fixed [dict get $row latest] 3] [fixed [dict get $row mean] 3] [fixed [dict get $row spread] 3] \
                [largest [dict get $row span] 0] [largest [dict get $row load] 1]]
        }
        report_table {level count "earliest ns" "latest ns" "mean ns" "spread ns" "worst span um" "worst load fF"} $rows
    }

    # Report every wide group in one line
    set rows {}
    foreach gate $wide_gates {
        set first [lindex $gate_levels($gate) 0]
        set last [lindex $gate_levels($gate) end]
        set drive_figures [cell_figures $drive($gate)]
        lappend rows [list [timer_name $gate] [timer_name $gate_tap($gate)] [llength $group_pins($gate)] \
            [fixed $group_span($gate) 0] [expr {$level($drive($gate)) + 1}] [fixed [dict get $first mean] 3] \
            [fixed [dict get $drive_figures span_with] 0] [fixed [dict get $last earliest] 3] \
            [fixed [dict get $last latest] 3] [fixed [dict get $last mean] 3] [fixed [dict get $last spread] 3]]
    }
    report_line "### Every wide group"
    report_line
    report_line "Levels count the buffers from the drive buffer to the leaves. The drive span is the half perimeter of\
        the drive buffer with its loads."
    report_line
    report_table {gate tap registers "span um" levels "gate CLK ns" "drive span um" "earliest ns" "latest ns" \
        "mean ns" "spread ns"} $rows
    write_list _levels.tsv $level_lines
    write_list _buffers.tsv $buffer_lines
}

# Report the registers of each tap
if {$mode eq "func"} {
    set taps {}
    foreach iterm $registers {
        set name [$iterm getName]
        lassign [dict get $register_class $name] tap gate class
        dict lappend taps $tap [list $class [late_arrival $iterm]]
    }
    set rows {}
    foreach tap [lsort -dictionary [dict keys $taps]] {
        set entries [dict get $taps $tap]
        foreach class {all "wide gated" "other gated" ungated} {
            set values [lmap entry $entries {
                expr {$class eq "all" || [lindex $entry 0] eq $class ? [lindex $entry 1] : [continue]}
            }]
            if {![llength $values]} {
                continue
            }
            lappend rows [list [timer_name $tap] $class [llength $values] [fixed [tcl::mathfunc::min {*}$values] 3] \
                [fixed [tcl::mathfunc::max {*}$values] 3] [fixed [mean $values] 3]]
        }
    }
    report_line "## Taps"
    report_line
    report_line "Each tap's registers, all and by class: behind a wide gate, behind another gate, and ungated."
    report_line
    report_table {tap class registers "earliest ns" "latest ns" "mean ns"} $rows
}

# Give a pin's figures along a clock path
# Arrivals are late rising ones on both paths, so that their difference is the trees' own. The launch path's
# early arrival is kept for the skew as hold times it.
proc path_cells {pins} {
    set cells {}
    foreach pin $pins {
        set name [get_full_name $pin]
        set instance [get_full_name [get_property $pin instance]]
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e3} {
            error "cannot run: no clock arrival at $name on a hold path"
        }
        if {[llength $cells] && [dict get [lindex $cells end] instance] eq $instance} {
            set cell [lindex $cells end]
            dict set cell output $name
            dict set cell late_out $late
            dict set cell early_out $early
            lset cells end $cell
        } else {
            lappend cells [dict create instance $instance pin $name late_in $late early_in $early \
                output "" late_out $late early_out $early]
        }
    }
    return $cells
}

# Give the late arrival at a cell's output on a clock path, or a dash for a register
proc output_time {cell} {
    if {[dict get $cell output] eq ""} {
        return -
    }
    return [fixed [dict get $cell late_out] 3]
}

# Name the level of a cell on a clock path
proc path_level {instance} {
    set name [string map {"\[" "\\\[" "\]" "\\\]"} $instance]
    if {[info exists ::level_label($name)]} {
        return [lindex $::level_label($name) 1]
    }
    if {[info exists ::role($name)]} {
        if {$::role($name) eq "gate"} {
            return gate
        }
        if {[is_tap $name]} {
            return tap
        }
        return "core tree"
    }
    return register
}

# Split a hold path into its two clock paths
# The timer lists a path's pins from its end, and the data pins follow the launch clock path.
proc clock_paths {end} {
    set launch [lreverse [[$end path] pins]]
    set launch [lrange $launch 0 end-[llength [$end points]]]
    set capture [lreverse [[$end target_clk_path] pins]]
    return [list $launch $capture]
}

# Report a hold path with both clock paths side by side from their common point
proc report_hop {title end} {
    lassign [clock_paths $end] launch_pins capture_pins
    set common -1
    while {$common + 1 < min([llength $launch_pins], [llength $capture_pins])
        && [get_full_name [lindex $launch_pins $common+1]] eq [get_full_name [lindex $capture_pins $common+1]]} {
        incr common
    }
    if {$common < 0} {
        error "cannot run: $title: the two clock paths share no pin"
    }
    set launch [path_cells [lrange $launch_pins $common end]]
    set capture [path_cells [lrange $capture_pins $common end]]
    set start [[[$end path] start_path] pin]
    set launch_register [get_property $start instance]
    set capture_register [get_property [$end pin] instance]
    lassign [center_um [$::block findInst [get_full_name $launch_register]]] x1 y1
    lassign [center_um [$::block findInst [get_full_name $capture_register]]] x2 y2
    set root [lindex $launch 0]
    set launch_clock [lindex $launch end]
    set capture_clock [lindex $capture end]
    set skew_late [expr {[dict get $capture_clock late_in] - [dict get $launch_clock late_in]}]
    set skew_timed [expr {[dict get $capture_clock late_in] - [dict get $launch_clock early_in]}]
    set pessimism [expr {abs([$end crpr]) * 1e9}]
    set derate_common [expr {[dict get $root late_out] - [dict get $root early_out]}]
    set derate_branch [expr {[dict get $launch_clock late_in] - [dict get $launch_clock early_in] - $derate_common}]

    report_line "### $title"
    report_line
    report_line "[fixed [expr {[$end slack] * 1e9}] 3] ns from [get_full_name $start] to [get_full_name [$end pin]],\
        registers [fixed [expr {abs($x1 - $x2) + abs($y1 - $y2)}] 0] um apart."
    report_line "Common point [dict get $root pin] ([path_level [dict get $root instance]]), late\
        [fixed [dict get $root late_out] 3] ns, early [fixed [dict get $root early_out] 3] ns."
    report_line "Skew at the clock pins as hold times it (capture late less launch early): [fixed $skew_timed 3] ns. Of\
        this, [fixed $derate_common 3] ns is the derates' spread up to the common point, which pessimism removal takes\
        back ([fixed $pessimism 3] ns in the timer), [fixed $derate_branch 3] ns their spread on the launch path after\
        it, and [fixed $skew_late 3] ns the trees' own skew, with late arrivals on both paths."
    report_line
    set rows [list [list 0 [dict get $root instance] [path_level [dict get $root instance]] - \
        [fixed [dict get $root late_out] 3] [dict get $root instance] [path_level [dict get $root instance]] - \
        [fixed [dict get $root late_out] 3] - - [fixed 0.0 3]]]
    set skew_before 0.0
    set launch_before [dict get $root late_out]
    set capture_before [dict get $root late_out]
    set largest {}
    for {set index 1} {$index < max([llength $launch], [llength $capture])} {incr index} {
        set row [list $index]
        foreach side [list $launch $capture] {
            set cell [lindex $side $index]
            if {$cell eq ""} {
                lappend row - - - -
            } else {
                lappend row [dict get $cell instance] [path_level [dict get $cell instance]] \
                    [fixed [dict get $cell late_in] 3] \
                    [output_time $cell]
            }
        }
        set launch_cell [lindex $launch $index]
        set capture_cell [lindex $capture $index]
        if {$launch_cell ne "" && $capture_cell ne ""} {
            set wire [expr {([dict get $capture_cell late_in] - $capture_before) \
                - ([dict get $launch_cell late_in] - $launch_before)}]
            set cell_skew [expr {([dict get $capture_cell late_out] - [dict get $capture_cell late_in]) \
                - ([dict get $launch_cell late_out] - [dict get $launch_cell late_in])}]
            set skew [expr {[dict get $capture_cell late_out] - [dict get $launch_cell late_out]}]
            lappend row [fixed $wire 3] [fixed $cell_skew 3] [fixed $skew 3]
            lappend largest [list [path_level [dict get $capture_cell instance]] [expr {$skew - $skew_before}]]
            set skew_before $skew
            set launch_before [dict get $launch_cell late_out]
            set capture_before [dict get $capture_cell late_out]
        } else {
            lappend row - - -
        }
        lappend rows $row
    }
    report_table {step "launch cell" level "in ns" "out ns" "capture cell" level "in ns" "out ns" \
        "wire skew ns" "cell skew ns" "skew ns"} $rows
    if {[llength $largest]} {
        lassign [lindex [lsort -real -decreasing -index 1 $largest] 0] where growth
        report_line "The skew grows most at the [expr {$where eq "register" ? "register clock pins" : $where}] step, by\
            [fixed $growth 3] ns."
        report_line
    }
    puts "clock-levels: $title, [fixed [expr {[$end slack] * 1e9}] 4] ns, skew [fixed $skew_timed 4] ns"
}

# Find the worst hold path between two registers of one group
# A path from a register to itself is left out, since it has no skew to show.
proc worst_hop {cells} {
    set names [lmap iterm $cells {[$iterm getInst] getName}]
    set worst {}
    foreach end [find_timing_paths -path_delay min -from [get_cells $names] -to [get_cells $names] \
        -group_path_count 20 -endpoint_path_count 2] {
        if {[$end check_role] ne "hold"} {
            continue
        }
        set start [[[$end path] start_path] pin]
        if {[get_property $start instance] eq [get_property [$end pin] instance]} {
            continue
        }
        if {![llength $worst] || [$end slack] < [lindex $worst 0]} {
            set worst [list [$end slack] [get_full_name $start] [get_full_name [$end pin]]]
        }
    }
    return $worst
}

# Find the hold path between two named pins
# The launch pin may be a register's clock pin or its output, and the capture pin is a data pin.
proc hop_between {from to} {
    set from_pin [get_pins -quiet [string map {"\[" "\\\[" "\]" "\\\]"} $from]]
    set to_pin [get_pins -quiet [string map {"\[" "\\\[" "\]" "\\\]"} $to]]
    if {$from_pin eq "" || $to_pin eq ""} {
        error "cannot run: no pin [expr {$from_pin eq "" ? $from : $to}] in the layout"
    }
    set options [list -from [get_property $from_pin instance]]
    if {[get_property $from_pin direction] eq "output"} {
        lappend options -through $from_pin
    }
    set ends [find_timing_paths -path_delay min {*}$options -to $to_pin -group_path_count 1]
    if {![llength $ends]} {
        error "cannot run: no hold path from $from to $to"
    }
    return [lindex $ends 0]
}

if {$mode ne "func"} {
    report_line "The level, tap and register tables are written in mode func alone, where $core_clock drives the trees."
    report_line
}
set clock_names [join [lmap clock [all_clocks] {get_name $clock}] ", "]
report_line "## Hold paths inside one wide gated group, $mode"
report_line
report_line "Clocks of this mode: $clock_names. Each wide group's worst hold path between two of its registers:"
report_line
set hops {}
foreach gate $wide_gates {
    set registers_of_gate [lmap iterm $group_pins($gate) {
        expr {[[[$iterm getInst] getMaster] isBlock] ? [continue] : $iterm}
    }]
    set hop [worst_hop $registers_of_gate]
    if {[llength $hop]} {
        lappend hops [list $gate {*}$hop]
    }
}
if {![llength $hops]} {
    error "cannot run: no hold path between two registers of one wide gated group in $mode"
}
set hops [lsort -real -index 1 $hops]
set rows {}
foreach hop [lrange $hops 0 $worst_hops-1] {
    lassign $hop gate slack start end
    lappend rows [list [timer_name $gate] [fixed [expr {$slack * 1e9}] 3] $start $end]
}
report_table {gate "slack ns" startpoint endpoint} $rows
lassign [lindex $hops 0] gate slack start end
report_hop "Worst hold hop inside a wide group, $mode" [hop_between $start $end]

# Report the named pair
if {[info exists ::env(CLOCK_LEVELS_PAIR)] && [string trim $::env(CLOCK_LEVELS_PAIR)] ne ""} {
    set pair [string trim $::env(CLOCK_LEVELS_PAIR)]
    if {[llength $pair] != 2} {
        error "cannot run: CLOCK_LEVELS_PAIR holds '$pair', not a launch pin and a capture pin"
    }
    report_hop "Hold path of the given pins, $mode" [hop_between {*}$pair]
} else {
    report_line "No pin pair was given (CLOCK_LEVELS_PAIR)."
    report_line
}

# Write the report
set report_file [check_setting CHECK_REPORT]
file mkdir [file dirname $report_file]
foreach path $written {
    report_line "list: $path"
}
set file [open $report_file w]
puts $file [join $check_lines "\n"]
close $file
puts "clock-levels: report in $report_file"
