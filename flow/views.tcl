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

    # Block the outline and the supply shapes beyond it
    # The abstract blocks each layer over the bounding box of all shapes, which the via stacks and strap ends of
    # the supply grid stretch 0.63 um past the north and south edges. That buries the pins on those edges, and
    # the chip's router then finds no access to them. Each layer is blocked over the outline instead, and the
    # supply shapes that reach past it are added as they are.
    set die [$block getDieArea]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set beyond {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                foreach part [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}] {
                    set layer [$part getTechLayer]
                    if {[$layer getType] != "ROUTING"} {
                        continue
                    }
                    if {[$part xMin] < [$die xMin] || [$part yMin] < [$die yMin] || [$part xMax] > [$die xMax]
                        || [$part yMax] > [$die yMax]} {
                        set rect [lmap value [list [$part xMin] [$part yMin] [$part xMax] [$part yMax]] {
                            format %.3f [expr {$value / double($dbu)}]
                        }]
                        dict set beyond [$layer getName] $rect 1
                    }
                }
            }
        }
    }
    set file [open $views/$design.lef]
    set text [read $file]
    close $file
    set start [string first "\n  OBS\n" $text]
    set end [string first "\n  END\n" $text $start]
    if {$start < 0 || $end < 0} {
        error "views: no obstructions in $views/$design.lef"
    }
    set outline [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
        format %.3f [expr {$value / double($dbu)}]
    }]
    set obstructions "\n  OBS"
    foreach {- layer} [regexp -all -inline {LAYER\s+(\S+)\s*;} [string range $text $start $end]] {
        append obstructions "\n    LAYER $layer ;\n     RECT  [join $outline { }] ;"
        if {[dict exists $beyond $layer]} {
            foreach rect [dict keys [dict get $beyond $layer]] {
                append obstructions "\n     RECT  [join $rect { }] ;"
            }
        }
    }
    set text [string replace $text $start $end "$obstructions\n"]
    set file [open $views/$design.lef w]
    puts -nonewline $file $text
    close $file
    set shapes [tcl::mathop::+ 0 {*}[lmap layer [dict keys $beyond] {dict size [dict get $beyond $layer]}]]
    puts "views: obstructions over the outline and $shapes supply shapes beyond it"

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
write_timing_model -scene shift_$corner -library_name ${design}_shift_$corner $views/${design}_shift_$corner.lib
puts "views: $views/${design}_shift_$corner.lib"
if {$corner eq "typ"} {
    puts "views: $views/${design}_shift.sdc"
}
