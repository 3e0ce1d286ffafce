# Hold cell paths

source [file join [file dirname [info script]] common.tcl]

set mode [check_setting CHECK_MODE]
set table_file [check_setting HOLD_TABLE]
set parasitics [read_timing]
report_line "mode: $mode"

# Name the kinds of cell by the names that the steps give them
# Hold repair names its cells hold and the buffers behind far loads hold_drive, and the pin delays name theirs
# sram_hold and scan_hold. A delay cell of any other name was a buffer that a repair turned into a delay cell,
# and is listed as other.
set kinds {
    {^hold_drive\d+$} hold_drive
    {^hold\d+$} hold
    {^sram_hold\d+$} sram_hold
    {^scan_hold\d+$} scan_hold
}
set delay_pattern sg13g2_dlygate*
set capture_ports {^(dn|up)_(data\[\d+\]|valid|last)$}
set scan_ports {^(scan_in\[\d+\]|scan_en|scan_out\[\d+\])$}
set host_inputs {^(host_in_data\[\d+\]|host_in_valid|host_out_ready)$}
set host_outputs {^(host_out_data\[\d+\]|host_out_valid|host_in_ready)$}
set fifo_storage {^u_(dn|up)_fifo\.storage_entry\[}

# Find the cells
# Cells on a clock net and the trees' padding (clock_pad_*) belong to the trees and are only counted.
set cells {}
set tree_cells 0
foreach inst [$block getInsts] {
    set name [string map {"\\" ""} [$inst getName]]
    set master [[$inst getMaster] getName]
    set kind ""
    foreach {pattern candidate} $kinds {
        if {[regexp $pattern $name]} {
            set kind $candidate
            break
        }
    }
    if {$kind eq "" && [string match $delay_pattern $master]} {
        set kind other
    }
    if {$kind eq ""} {
        continue
    }
    set output ""
    set on_clock [string match clock_pad_* $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set on_clock 1
        }
        if {[$iterm isOutputSignal]} {
            set output [[$iterm getMTerm] getName]
        }
    }
    if {$on_clock} {
        if {$kind ne "other"} {
            report_miss "$name ($master) is named as a hold cell but sits on a clock tree"
        }
        incr tree_cells
        continue
    }
    if {$output eq ""} {
        error "cannot run: $name ($master) has no output pin"
    }
    set area [expr {[um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    lappend cells [list $name $kind $master $area $output]
}
set cell_names [dict create]
foreach cell $cells {
    dict set cell_names [timer_name [lindex $cell 0]] 1
}
report_line "cells: [llength $cells] hold and delay cells outside the trees, $tree_cells delay cells in the trees"

# Give the instance of a pin name
proc instance_of {pin_name} {
    return [string range $pin_name 0 [string last / $pin_name]-1]
}

# Describe a clock path from the register back to the clock source
# The result gives the tree (the clock mux that the path passes), the nearest clock gate, the tap and whether a
# gate drive buffer of a wide gated group stands between the gate and the register.
proc clock_place {pins} {
    set place [dict create tree - gate - tap - wide 0]
    foreach pin $pins {
        set name [get_full_name $pin]
        set inst [instance_of $name]
        if {[dict get $place gate] eq "-" && [string match core_gate_drive* $inst]} {
            dict set place wide 1
        }
        if {[dict get $place gate] eq "-" && [string match */GCLK $name]} {
            dict set place gate $inst
        }
        if {[dict get $place tap] eq "-" && [regexp {^core_tap_} $inst]} {
            dict set place tap $inst
        }
        if {[regexp {^u_(core|dn|up)_clock_mux\.} $inst -> tree]} {
            dict set place tree $tree
        }
    }
    return $place
}

# Give the clock arrival that a port's input delay counts from
# The timer gives it only in its report, as the time of the input external delay less the delay itself.
proc port_launch {start end through} {
    with_output_to_variable text {
        report_checks -path_delay min -from $start -to $end -through $through -format full_clock_expanded -digits 6
    }
    foreach line [split $text "\n"] {
        if {[string match "*input external delay*" $line]} {
            if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+input external delay\s*$} $line -> delay time]} {
                error "cannot run: unparsed line in the report of the path from [get_full_name $start]: $line"
            }
            return [expr {$time - $delay}]
        }
    }
    error "cannot run: the report of the path from [get_full_name $start] has no input external delay"
}

# Class a path by its ends
proc path_class {start_name start_port end_name end_port end_pin end_macro launch capture} {
    if {$end_macro} {
        return sram_inputs
    }
    if {$start_port && [regexp $::capture_ports $start_name]} {
        return capture_ports
    }
    if {($start_port && [regexp $::scan_ports $start_name]) || ($end_port && [regexp $::scan_ports $end_name])} {
        return scan_ports
    }
    if {$start_port && [regexp $::host_inputs $start_name]} {
        return host_inputs
    }
    if {$end_port && [regexp $::host_outputs $end_name]} {
        return host_outputs
    }
    if {$start_port || $end_port} {
        return ""
    }
    if {$end_pin eq "SCD"} {
        if {[dict get $launch gate] ne "-" && [dict get $launch gate] eq [dict get $capture gate]} {
            return scan_hop_group
        }
        return scan_hop_between
    }
    if {[regexp $::fifo_storage [instance_of $start_name]] && [dict get $launch tree] in {dn up}
        && [dict get $capture tree] eq "core"} {
        return fifo_crossing
    }
    return other_registers
}

# Tell how a scan hop leaves its gate
proc hop_kind {launch capture} {
    if {[dict get $launch gate] ne "-" && [dict get $launch gate] eq [dict get $capture gate]} {
        return [expr {[dict get $launch wide] ? "wide gate" : "narrow gate"}]
    }
    if {[dict get $launch tap] ne [dict get $capture tap] || [dict get $launch tree] ne [dict get $capture tree]} {
        return "other tap"
    }
    if {[dict get $launch gate] ne "-" && [dict get $capture gate] ne "-"} {
        return "other gate"
    }
    return "ungated"
}

# Trace the worst hold path through each cell
# The worst path is the one of least hold slack, with removal counted as hold. Skew is the capture clock's
# arrival with the pessimism removal less the launch clock's arrival at its register, or at the reference of a
# port's input delay. A minimum delay to a port has no capture clock, so it has no skew.
set header {cell kind master area_um2 scene slack_ns check start end end_pin launch_ns capture_ns crpr_ns skew_ns
    delay_ns hold_delay_ns hold_cells launch_tree launch_gate launch_tap capture_tree capture_gate capture_tap hop
    class constraint}
set rows {}
set classes [dict create]
set unpathed 0
set scene "${mode}_$::env(CHECK_CORNER)"
set started [clock seconds]
set done 0
foreach cell $cells {
    lassign $cell name kind master area output
    set pin [get_pins [timer_name $name]/$output]
    set worst ""
    foreach path [find_timing_paths -path_delay min -through $pin -group_path_count 1] {
        if {$worst eq "" || [$path slack] < [$worst slack]} {
            set worst $path
        }
    }
    incr done
    if {$done % 1000 == 0} {
        puts "hold-classes: $scene, $done of [llength $cells] cells traced in [expr {[clock seconds] - $started}] s"
    }
    if {$worst eq ""} {
        incr unpathed
        lappend rows [concat [list $name $kind $master [fixed $area 3] $scene none] [lrepeat [expr {[llength $header] - 6}] -]]
        continue
    }

    # Sum the delays of the hold and delay cells on the path
    set delay 0.0
    set hold_delay 0.0
    set hold_cells [dict create]
    set previous ""
    set previous_arrival 0.0
    foreach point [$worst points] {
        set point_inst [instance_of [get_full_name [$point pin]]]
        set arrival [$point arrival]
        if {$point_inst eq $previous && [dict exists $cell_names $point_inst]} {
            set step [expr {($arrival - $previous_arrival) * 1e9}]
            set hold_delay [expr {$hold_delay + $step}]
            dict set hold_cells $point_inst 1
            if {$point_inst eq [timer_name $name]} {
                set delay [expr {$delay + $step}]
            }
        }
        set previous $point_inst
        set previous_arrival $arrival
    }
    if {![dict exists $hold_cells [timer_name $name]]} {
        error "cannot run: the worst path through $name in $scene does not pass the cell"
    }

    # Find the ends and their clocks
    set start [get_property $worst startpoint]
    set end [get_property $worst endpoint]
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    set start_port [$start is_top_level_port]
    set end_port [$end is_top_level_port]
    set end_pin [expr {$end_port ? "port" : [string range $end_name [string last / $end_name]+1 end]}]
    set end_macro [expr {!$end_port && [get_property [get_cells [instance_of $end_name]] ref_name] in $::sram_masters}]
    set path_pins [[$worst path] pins]
    set launch_pins [lrange $path_pins [lsearch -exact [lmap item $path_pins {get_full_name $item}] $start_name]+1 end]
    set launch [clock_place $launch_pins]
    set capture [dict create tree - gate - tap - wide 0]
    set launch_time -
    set capture_time -
    set crpr -
    set skew -
    if {![$worst is_path_delay]} {
        set capture_time [expr {([$worst target_clk_arrival] - [$worst target_clk_time]) * 1e9}]
        set crpr [expr {[$worst crpr] * 1e9}]
        set capture_path [$worst target_clk_path]
        if {$capture_path ne "NULL" && $capture_path ne ""} {
            set capture [clock_place [$capture_path pins]]
        }
        if {$start_port} {
            set launch_time [port_launch $start $end $pin]
        } elseif {[llength $launch_pins]} {
            set launch_time [get_property [lindex $launch_pins 0] arrival_min_rise]
        }
        if {$launch_time ne "-"} {
            set skew [expr {$capture_time + $crpr - $launch_time}]
        }
    }

    # Class the path and note the minimum delays of the constraints
    set class [path_class $start_name $start_port $end_name $end_port $end_pin $end_macro $launch $capture]
    if {$class eq ""} {
        report_miss "$name ($master): its worst path, from $start_name to $end_name, fits no class"
        set class none
    }
    set constraint -
    if {[$worst is_path_delay] && $end_port && [regexp $host_outputs $end_name]} {
        set constraint "host output padding"
    } elseif {[$worst is_path_delay] && $end_port && [regexp {^scan_out\[} $end_name]} {
        set constraint "scan output minimum delay"
    }
    set hop -
    if {[string match scan_hop_* $class]} {
        set hop [hop_kind $launch $capture]
    }
    dict incr classes $class
    set numbers {}
    foreach value [list $launch_time $capture_time $crpr $skew $delay $hold_delay] {
        lappend numbers [expr {$value eq "-" ? "-" : [fixed $value 5]}]
    }
    lappend rows [concat [list $name $kind $master [fixed $area 3] $scene [fixed [expr {[$worst slack] * 1e9}] 5] \
        [$worst check_role] $start_name $end_name $end_pin] $numbers [list [dict size $hold_cells] \
        [dict get $launch tree] [dict get $launch gate] [dict get $launch tap] \
        [dict get $capture tree] [dict get $capture gate] [dict get $capture tap] $hop $class $constraint]]
}
report_line "traced: [llength $cells] cells in [expr {[clock seconds] - $started}] s, $unpathed with no hold path in $scene"

# Write the table for the merge
file mkdir [file dirname $table_file]
set file [open $table_file w]
puts $file "# parasitics: $parasitics"
puts $file [join $header "\t"]
foreach row $rows {
    puts $file [join $row "\t"]
}
close $file
report_line "table: $table_file"
report_line

# Summarize the classes of this scene
report_line "## Worst paths by class in $scene"
report_table {class cells} [lmap class [lsort [dict keys $classes]] {list $class [dict get $classes $class]}]

check_finish hold-classes
