# Chip-level timing of the block's model

set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set output_file $::env(VIEWS_OUTPUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_views {slow slow_1p08V_125C fast fast_1p32V_m40C}
set model_names {func ste_%s.lib shift ste_shift_%s.lib}
set mode_clocks {func {core_clk dn_fclk up_fclk} shift {scan_clk}}
puts "check-views: timing $mode at $corner"

# Read the kit's cells and the block's model
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_views $corner].lib
set model $::env(VIEWS_FOLDER)/[format [dict get $model_names $mode] $corner]
if {![file isfile $model]} {
    error "cannot run: no model $model"
}
read_liberty $model

# Link the chip and read the integrator's constraints
read_verilog $::env(VIEWS_CHIP)
link_design ste_chip
read_sdc $::env(VIEWS_SDC)

# Record a line of the results
set results [open $output_file.tmp w]
proc record {args} {
    puts $::results [join $args "\t"]
}
record mode $mode
record corner $corner
record model $model

# Record the model's arcs
# Clock tree paths have no related pin. Pins with a check or a clock-to-output arc carry data. The timer gives
# clear and preset arcs one role, so they are told apart by the edge that they give the output.
set block_cell [lindex [get_lib_cells */ste] 0]
set data_pins {}
foreach arc_set [$block_cell timing_arc_sets] {
    set from [$arc_set from]
    set related [expr {$from eq "NULL" || $from eq "" ? "-" : [$from name]}]
    set role [string map {" " _} [$arc_set role]]
    set pin [[$arc_set to] name]
    if {$role eq "Reg_Set/Clr"} {
        set edges [lsort -unique [lmap arc [$arc_set timing_arcs] {$arc to_edge_name}]]
        set role [dict get {fall clear rise preset both both} [expr {[llength $edges] == 1 ? $edges : "both"}]]
    }
    record arc $pin $role $related
    if {$role in {setup hold recovery removal Reg_Clk_to_Q}} {
        dict set data_pins $pin 1
    }
}

# Record the minimum pulse widths
# The timer gives a width arc the width that it requires at the pin, so that is what the chip's timing will
# check. A pulse that opens on a falling edge is a low pulse.
foreach arc_set [$block_cell timing_arc_sets] {
    if {[$arc_set role] ne "width"} {
        continue
    }
    set pin_name [[$arc_set to] name]
    set block_pin [get_pins -quiet u_ste/$pin_name]
    if {$block_pin eq ""} {
        error "cannot run: the chip has no pin u_ste/$pin_name"
    }
    foreach vertex [$block_pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] ne "width"} {
                continue
            }
            foreach arc [$edge timing_arcs] {
                set level [expr {[$arc from_edge_name] eq "fall" ? "low" : "high"}]
                set widths [$edge arc_delay_strings $arc 0 3]
                record width $pin_name $level [tcl::mathfunc::min {*}$widths]
            }
        }
        $edges finish
    }
}

# Record the clocks' insertion delays and the neighbours' clocks
foreach clock [dict get $mode_clocks $mode] {
    record latency $clock {*}[block_insertion $clock]
}
dict for {virtual entry} $neighbour_clocks {
    record neighbour $virtual {*}$entry
}
if {[info exists reset_release_bounds]} {
    dict for {reset bound} $reset_release_bounds {
        record bound $reset $bound
    }
}
if {[info exists unbudgeted_ports]} {
    foreach port $unbudgeted_ports {
        record unbudgeted [get_full_name $port]
    }
}

# Record the worst setup and hold slack through each port
# Setup stands for every late check (setup, recovery and output setup), hold for every early one. A port
# without a data arc in the model gets none, since the timer gives constant and clock ports a slack of 0.
proc slack_value {value} {
    if {$value eq "" || [string is double -strict $value] == 0 || abs($value) > 1e20} {
        return -
    }
    return [format %.3f $value]
}
set timed 0
foreach port [get_ports *] {
    set setup -
    set hold -
    if {[dict exists $data_pins [get_full_name $port]]} {
        set setup [slack_value [get_property $port slack_max]]
        set hold [slack_value [get_property $port slack_min]]
    }
    if {$setup ne "-" || $hold ne "-"} {
        incr timed
    }
    record port [get_full_name $port] [get_property $port direction] $setup $hold
}

# Record each reset's assertion at the outputs
# Clear and preset arcs are traced only when the timer is told to. The chip's constraints leave these paths
# without a hold check, so once the ports are recorded both bounds are set again for them alone, and every
# output that a reset reaches gets its early and late arrival.
if {$mode eq "func"} {
    set sta_preset_clear_arcs_enabled 1
    set reset_names {core_rst_n dn_rst_n up_rst_n}
    set reset_ports [get_ports $reset_names]
    unset_path_exceptions -from $reset_ports
    unset_path_exceptions -to [all_outputs]
    set_max_delay 100.0 -from $reset_ports -to [all_outputs]
    set_min_delay 0.0 -from $reset_ports -to [all_outputs]
    foreach reset $reset_names {
        set arrivals {}
        foreach edge {rise fall} {
            foreach delay {min max} {
                set paths [find_timing_paths -fall_from [get_ports $reset] -${edge}_to [all_outputs] \
                    -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
                foreach path $paths {
                    set output [get_full_name [get_property $path endpoint]]
                    dict set arrivals [list $output $edge] $delay [sta::time_sta_ui [$path data_arrival_time]]
                }
            }
        }
        foreach key [lsort -dictionary -index 0 [dict keys $arrivals]] {
            lassign $key output edge
            set times [lmap delay {min max} {
                expr {[dict exists $arrivals $key $delay] ? [slack_value [dict get $arrivals $key $delay]] : "-"}
            }]
            record assertion $reset $output $edge {*}$times
        }
        puts "check-views: outputs that $reset reaches at the chip: [dict size $arrivals]"
    }
}

# Record scan_en's slack from the scan clock's pin
# The flat figure is taken with scan_en changing at the scan clock's edge at the block's pin, so the chip is
# timed with the same delay once the ports are recorded.
if {$mode eq "shift"} {
    set enable [get_ports scan_en]
    unset_input_delay $enable
    set_input_delay 0.0 -clock [get_clocks scan_clk] $enable
    record enable scan_en [slack_value [get_property $enable slack_max]] [slack_value [get_property $enable slack_min]]
}

record end
close $results
file rename -force $output_file.tmp $output_file
puts "check-views: $mode at $corner, $timed of [llength [get_ports *]] ports timed"

# Print the constraint check and the worst paths for the log
check_setup -verbose
report_checks -path_delay max -group_path_count 2 -format full_clock -digits 3
report_checks -path_delay min -group_path_count 2 -format full_clock -digits 3
