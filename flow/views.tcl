# Hand-off views

# Load one corner
# Each timing view is written in a session that holds its own corner alone, since a session with several
# gives every view the slow corner's clock-to-output times.
source [file join [file dirname [info script]] settings.tcl]
set corner $::env(VIEW_CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner_libraries {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ {typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_libraries $corner] cell_suffix sram_suffix
define_corners $corner
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_suffix.lib
foreach cell {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${cell}_$sram_suffix.lib
}
read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set design [$block getName]
set views $::env(VIEW_FOLDER)
file mkdir $views $::env(FLOW_REPORTS)

# Find a pin's group in a model
# The result holds the first index of the group and that of the line end before its closing brace.
proc pin_group {text pin} {
    set start [string first "pin(\"$pin\")" $text]
    set end [string first "\n    \}\n" $text $start]
    if {$start < 0 || $end < 0} {
        error "views: no pin group for $pin"
    }
    return [list $start $end]
}

# Take a pin's timing groups whose related pin is one of a list
proc timing_groups {text pin related} {
    lassign [pin_group $text $pin] start end
    set group [string range $text $start $end]
    set found {}
    set at 0
    while {[set first [string first "      timing() \{" $group $at]] >= 0} {
        set last [string first "\n      \}" $group $first]
        set at [expr {$last + 8}]
        set arc [string range $group $first [expr {$last + 7}]]
        if {[regexp {related_pin : "([^"]+)";} $arc -> name] && $name in $related} {
            lappend found $arc
        }
    }
    return $found
}

# Copy the table templates of timing groups from one model into another
# The second model numbers its templates afresh, so each copy is renamed with a prefix, and so are the
# groups' references to it. A template copied before is used again. The result holds the model text and the
# renamed groups.
proc copy_templates {text source groups prefix} {
    set anchor [string first "\n  \}\n" $text [string last "  lu_table_template(" $text]]
    if {$anchor < 0} {
        error "views: no table template in the model"
    }
    set copies ""
    set renames {}
    foreach name [lsort -unique [regexp -all -inline {\(template_[0-9]+\)} [join $groups "\n"]]] {
        set name [string trim $name ()]
        lappend renames "($name)" "(${prefix}_$name)"
        if {[string first "  lu_table_template(${prefix}_$name) \{" $text] >= 0} {
            continue
        }
        set start [string first "  lu_table_template($name) \{" $source]
        set end [string first "\n  \}\n" $source $start]
        if {$start < 0 || $end < 0} {
            error "views: no template $name in the second model"
        }
        append copies [string map [list "($name)" "(${prefix}_$name)"] [string range $source $start $end+3]] "\n"
    }
    set groups [lmap group $groups {string map $renames $group}]
    return [list "[string range $text 0 $anchor+4]$copies[string range $text $anchor+5 end]" $groups]
}

# Add timing groups at the end of a pin's group
proc add_to_pin {text pin groups} {
    lassign [pin_group $text $pin] start end
    return [string replace $text $end $end "\n[join $groups "\n"]\n"]
}

# Write the port constraints
# The functional constraints are taken without their set_driving_cell lines, which name a cell of the slow
# library and would add its delay to every arc of a faster view. Sign-off's reading of the mode holds scan_en
# and scan_in at 0, as functional operation does.
set file [open $::env(FLOW_SDC)]
set constraints [regsub -all -line {^\s*set_driving_cell\s.*$} [read $file] ""]
close $file
set view_sdc $::env(FLOW_REPORTS)/views_$corner.sdc
set file [open $view_sdc w]
puts $file $constraints
close $file
set ::env(SIGNOFF_MODE) func
read_sdc $view_sdc

# Write the integrator's constraints
# Before the tree is marked built, the host port delays count from the clock itself, which is what the chip
# level sees at the block's pins.
if {$corner eq "typ"} {
    write_sdc $views/$design.sdc
}

# Time the layout at this corner
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
puts "via resistance, ohms a cut: [kit_via_resistance $kit/sg13g2_stdcell/lef/sg13g2_tech.lef]"
read_spef $::env(VIEW_SPEF)

# Write the timing model
set model $views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $model

# Find the inputs that reach only asynchronous clears
# An input counts as a reset when some endpoint behind it is a pin with a recovery check and none is a pin
# with a setup check. Pins without checks, such as antenna diodes, are passed over.
set reset_ports {}
foreach port [get_ports *] {
    if {[get_property $port direction] != "input"} {
        continue
    }
    set roles {}
    foreach pin [get_fanout -from $port -endpoints_only] {
        set cell [lindex [get_lib_cells */[get_property [get_cells -of_objects $pin] ref_name]] 0]
        set lib_port [$cell find_liberty_port [get_property $pin lib_pin_name]]
        foreach arc_set [$cell timing_arc_sets] {
            if {[$arc_set to] == $lib_port} {
                dict set roles [$arc_set role] 1
            }
        }
    }
    if {[dict exists $roles recovery] && ![dict exists $roles setup]} {
        lappend reset_ports [get_full_name $port]
    }
}

# Mark the reset checks as recovery and removal, and give the shortest assertion
# The model writer gives every check at an input as setup or hold, also where the input reaches only
# asynchronous clears. The reset pins get the check types of the clears behind them, so that the chip level
# times their release as a recovery check. The minimum low pulse is the interface's, which the writer cannot
# know.
set file [open $model]
set text [read $file]
close $file
foreach port $reset_ports {
    set start [string first "pin(\"$port\")" $text]
    set end [string first "\n    \}\n" $text $start]
    if {$start < 0 || $end < 0} {
        error "views: no pin group for $port in $model"
    }
    set group [string range $text $start $end]
    set checks [regsub -all {timing_type : setup_rising} $group {timing_type : recovery_rising} group]
    incr checks [regsub -all {timing_type : hold_rising} $group {timing_type : removal_rising} group]
    if {!$checks} {
        error "views: reset $port has no check in $model"
    }
    append group [join [list \
        "      timing() \{" \
        "        related_pin : \"$port\";" \
        "        timing_type : min_pulse_width;" \
        "        fall_constraint(scalar) \{" \
        "          values(\"[format %.3f $reset_pulse_width]\");" \
        "        \}" \
        "      \}"] "\n"] "\n"
    set text [string replace $text $start $end $group]
    puts "views: $port has $checks checks, marked as recovery and removal, and a minimum low pulse of\
        [format %.3f $reset_pulse_width] ns"
}

# Add the resets' assertion to the outputs
# The model writer follows a path through an asynchronous clear only when the timer traces clear and preset
# arcs, and then it also carries the reset pins' release checks on through the cleared registers. A second
# model is therefore written with those arcs traced, and only its arcs from a reset to an output are taken. An
# output that falls at the reset gets a clear arc and one that rises a preset arc.
set sta_preset_clear_arcs_enabled 1
set clear_model $::env(FLOW_REPORTS)/views_clear_$corner.lib
write_timing_model -library_name ${design}_clear_$corner $clear_model
set sta_preset_clear_arcs_enabled 0
set file [open $clear_model]
set clear_text [read $file]
close $file
set cleared {}
foreach port [get_ports *] {
    if {[get_property $port direction] != "output"} {
        continue
    }
    set name [get_full_name $port]
    set groups {}
    foreach arc [timing_groups $clear_text $name $reset_ports] {
        regexp {related_pin : "([^"]+)";} $arc -> reset
        set falls [string match "*cell_fall(*" $arc]
        set rises [string match "*cell_rise(*" $arc]
        if {$falls == $rises} {
            error "views: $reset does not take $name to one level in $clear_model"
        }
        set type [expr {$falls ? "clear" : "preset"}]
        if {![regsub {timing_type : combinational;} $arc "timing_type : $type;" arc]} {
            error "views: the arc from $reset to $name in $clear_model is not combinational"
        }
        lappend groups $arc
        dict set cleared $reset $name $type
    }
    if {[llength $groups]} {
        lassign [copy_templates $text $clear_text $groups clear] text groups
        set text [add_to_pin $text $name $groups]
    }
}
foreach port $reset_ports {
    if {![dict exists $cleared $port]} {
        puts "views: $port reaches no output"
        continue
    }
    set outputs [dict get $cleared $port]
    set types [lsort -unique [dict values $outputs]]
    puts "views: outputs that $port reaches, with [join $types { and }] arcs:\
        [join [lsort -dictionary [dict keys $outputs]] { }]"
}

set file [open $model w]
puts -nonewline $file $text
close $file
puts "views: $model"

# Write the abstract, the netlist and the parasitics once
if {$corner eq "typ"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef

    # Keep the supply pins on TopMetal1
    # The abstract also gives the ends of the Metal1 rails and Metal5 straps at the west and east edges as
    # supply pin shapes. The chip joins the block only from TopMetal2 onto the TopMetal1 straps, so those
    # ends are dropped from the pins, and the obstructions still cover them.
    set file [open $views/$design.lef]
    set lines [split [read $file] "\n"]
    close $file
    set kept {}
    set supply_pin ""
    set layer ""
    set dropped 0
    foreach line $lines {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
            set supply_pin [expr {$name in {VDD VSS} ? $name : ""}]
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $supply_pin} {
            set supply_pin ""
        }
        if {$supply_pin ne ""} {
            if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
                if {$layer ne "TopMetal1"} {
                    continue
                }
            } elseif {[regexp {^\s*(RECT|POLYGON)} $line] && $layer ne "TopMetal1"} {
                incr dropped
                continue
            } elseif {[regexp {^\s*END\s*$} $line]} {
                set layer ""
            }
        }
        lappend kept $line
    }
    set file [open $views/$design.lef w]
    puts -nonewline $file [join $kept "\n"]
    close $file
    puts "views: $dropped supply pin shapes below TopMetal1 dropped from the abstract"

    # Check the abstract and the supply grid against the die
    # The floorplan keeps every shape inside the die, so an obstruction or supply shape past it is a fault of the
    # floorplan. The views stop there instead of clipping it, because a clipped abstract hides the overlap from
    # the chip.
    set die [$block getDieArea]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set die_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
        format %.3f [expr {$value / double($dbu)}]
    }]
    puts "views: die [join $die_box { }] um"
    set faults 0

    # Read the obstructions against the abstract's own outline
    # The abstract keeps the layout's coordinates and moves its origin to the die's corner, so the outline
    # lies at minus the origin.
    set file [open $views/$design.lef]
    set text [read $file]
    close $file
    if {![regexp {\n\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $text -> size_x size_y]} {
        error "views: no SIZE in $views/$design.lef"
    }
    set origin_x 0.0
    set origin_y 0.0
    regexp {\n\s*ORIGIN\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*;} $text -> origin_x origin_y
    set outline [list [expr {0.0 - $origin_x}] [expr {0.0 - $origin_y}] [expr {$size_x - $origin_x}] \
        [expr {$size_y - $origin_y}]]
    foreach outline_value $outline die_value $die_box {
        if {abs($outline_value - $die_value) > 0.0005} {
            error "views: the abstract's outline [join $outline { }] um is not the die"
        }
    }
    lassign $outline outline_x1 outline_y1 outline_x2 outline_y2
    set start [string first "\n  OBS\n" $text]
    set end [string first "\n  END\n" $text $start]
    if {$start < 0 || $end < 0} {
        error "views: no obstructions in $views/$design.lef"
    }
    set layer ""
    foreach line [lrange [split [string range $text $start $end] "\n"] 2 end] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*;\s*$} $line -> layer]} {
            continue
        }
        if {[regexp {^\s*$} $line]} {
            continue
        }
        if {$layer eq "" || ![regexp {^\s*(RECT|POLYGON)\s+([-0-9.\s]+);\s*$} $line -> kind numbers]} {
            error "views: unparsed obstruction line in $views/$design.lef: $line"
        }
        set xs [lmap {x y} $numbers {set x}]
        set ys [lmap {x y} $numbers {set y}]
        set rect [lmap value [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
            [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]] {format %.3f $value}]
        lassign $rect x1 y1 x2 y2
        set place "inside the die"
        if {$x1 < $outline_x1 - 0.0005 || $y1 < $outline_y1 - 0.0005 || $x2 > $outline_x2 + 0.0005
            || $y2 > $outline_y2 + 0.0005} {
            set place "outside the die"
            incr faults
        }
        puts "views: obstruction on $layer, [string tolower $kind] [join $rect { }] um, $place"
    }

    # Find the supply shapes beyond the die
    # Each layer's shapes are counted with the farthest reach past each edge.
    set beyond {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                foreach part [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}] {
                    set layer [$part getTechLayer]
                    if {[$layer getType] != "ROUTING"} {
                        continue
                    }
                    set reach [dict create \
                        west [expr {[$die xMin] - [$part xMin]}] south [expr {[$die yMin] - [$part yMin]}] \
                        east [expr {[$part xMax] - [$die xMax]}] north [expr {[$part yMax] - [$die yMax]}]]
                    if {[tcl::mathfunc::max {*}[dict values $reach]] <= 0} {
                        continue
                    }
                    set name [$layer getName]
                    dict update beyond $name entry {
                        dict incr entry shapes
                        dict for {edge distance} $reach {
                            if {$distance > 0 && (![dict exists $entry $edge] || $distance > [dict get $entry $edge])} {
                                dict set entry $edge $distance
                            }
                        }
                    }
                }
            }
        }
    }
    foreach name [lsort [dict keys $beyond]] {
        set entry [dict get $beyond $name]
        set reaches {}
        foreach edge {north south east west} {
            if {[dict exists $entry $edge]} {
                lappend reaches "[format %.3f [expr {[dict get $entry $edge] / double($dbu)}]] um past the $edge edge"
            }
        }
        puts "views: [dict get $entry shapes] supply shapes on $name outside the die, up to [join $reaches { and }]"
        incr faults [dict get $entry shapes]
    }
    if {$faults} {
        error "views: $faults obstruction and supply shapes lie outside the die, a fault of the floorplan"
    }
    puts "views: every obstruction and supply shape lies inside the die"

    write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $views/$design.v
    puts "views: $views/$design.lef, $views/$design.v, $views/$design.sdc"
}

# Read the shift constraints
# The views rule may not pass the shift constraints, so the project's own file stands in. As for the
# functional mode, the driving cells are left out, and the tester's port delays are written before the tree
# is marked built, so that they count from the scan_clk pin.
set shift_source [expr {[info exists ::env(FLOW_SHIFT_SDC)] ? $::env(FLOW_SHIFT_SDC) : "constraints/shift.sdc"}]
set file [open $shift_source]
set constraints [regsub -all -line {^\s*set_driving_cell\s.*$} [read $file] ""]
close $file
set view_shift_sdc $::env(FLOW_REPORTS)/views_shift_$corner.sdc
set file [open $view_shift_sdc w]
puts $file $constraints
close $file
set ::clock_tree_built 0
read_sdc -mode shift $view_shift_sdc
if {$corner eq "typ"} {
    write_sdc -mode shift $views/${design}_shift.sdc
}

# Write the shift model
# Scan shift gets a model of its own, because the functional one holds scan_mode, scan_en and scan_in at 0
# and so has no arc at a scan port.
set ::clock_tree_built 1
set_mode shift
set_propagated_clock [all_clocks]
read_spef -name shift_parasitics $::env(VIEW_SPEF)
define_scene shift_$corner -mode shift -liberty [lmap library [get_libs *] {get_full_name $library}] \
    -spef shift_parasitics
set shift_model $views/${design}_shift_$corner.lib
write_timing_model -scene shift_$corner -library_name ${design}_shift_$corner $shift_model

# Add the scan enable's checks
# scan_en switches only between shift and capture, with scan_mode at 1 and every register on scan_clk, so its
# checks belong in this model. The shift constraints hold it at 1, so a second model is written with it free,
# and only its checks on scan_en are taken.
unset_case_analysis [get_ports scan_en]
set enable_model $::env(FLOW_REPORTS)/views_scan_enable_$corner.lib
write_timing_model -scene shift_$corner -library_name ${design}_scan_enable_$corner $enable_model
set file [open $enable_model]
set enable_text [read $file]
close $file
set groups [timing_groups $enable_text scan_en [lmap clock [all_clocks] {get_full_name $clock}]]
if {![llength $groups]} {
    error "views: scan_en has no check in $enable_model"
}
set file [open $shift_model]
set text [read $file]
close $file
lassign [copy_templates $text $enable_text $groups scan_enable] text groups
set text [add_to_pin $text scan_en $groups]
set file [open $shift_model w]
puts -nonewline $file $text
close $file
set checks [lmap group $groups {
    regexp {related_pin : "([^"]+)";\s+timing_type : (\S+);} $group -> clock type
    format "%s against %s" $type $clock
}]
puts "views: scan_en has [llength $groups] checks, [join [lsort $checks] {, }]"
puts "views: $shift_model"
if {$corner eq "typ"} {
    puts "views: $views/${design}_shift.sdc"
}
