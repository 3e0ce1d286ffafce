# Flat figures of the resets and the scan enable

source [file join [file dirname [info script]] .. common.tcl]
set mode [check_setting CHECK_MODE]
set output_file [check_setting VIEWS_OUTPUT]
set reset_names {core_rst_n dn_rst_n up_rst_n}
puts "check-views: flat figures of $mode at $::env(CHECK_CORNER)"

# Time the final layout
# The functional constraints are read as the views read them, with scan_en and scan_in at 0.
if {$mode eq "func"} {
    set ::env(SIGNOFF_MODE) func
}
read_timing

# Record a line of the results
set results [open $output_file.tmp w]
proc record {args} {
    puts $::results [join $args "\t"]
}
record mode $mode
record corner $::env(CHECK_CORNER)
record design $::env(CHECK_DB)

# Bound each reset's fall to every output
# Clear and preset arcs are traced only when the timer is told to. The block's constraints leave these paths
# without a hold check, so both bounds are set again for them alone, and every output that a reset reaches
# gets its early and late arrival.
if {$mode eq "func"} {
    set sta_preset_clear_arcs_enabled 1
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
                    dict set arrivals [list $output $edge] $delay [get_property $path arrival]
                }
            }
        }
        foreach key [lsort -dictionary -index 0 [dict keys $arrivals]] {
            lassign $key output edge
            set entry [dict get $arrivals $key]
            if {![dict exists $entry min] || ![dict exists $entry max]} {
                error "cannot run: $reset reaches $output with only one of its early and late paths"
            }
            record assertion $reset $output $edge [format %.4f [dict get $entry min]] \
                [format %.4f [dict get $entry max]]
        }
        puts "check-views: outputs that $reset reaches: [dict size $arrivals]"
    }
}

# Time scan_en from the scan clock's pin
# The shift constraints hold scan_en at 1. Freed, and changing at the scan clock's edge at the pin, it gets
# the slack that the chip-level timing of the same delay must give. Its endpoints are counted by clock.
if {$mode eq "shift"} {
    set enable [get_ports scan_en]
    unset_case_analysis $enable
    set_input_delay 0.0 -clock [get_clocks scan_clk] $enable
    set paths [find_timing_paths -from $enable -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    set clocks {}
    foreach path $paths {
        set clock [get_property $path endpoint_clock]
        dict incr clocks [expr {$clock eq "" ? "none" : [get_full_name $clock]}]
    }
    if {![dict size $clocks]} {
        error "cannot run: scan_en reaches no endpoint"
    }
    dict for {clock count} $clocks {
        record enable_clock $clock $count
    }
    set setup [get_property $enable slack_max]
    set hold [get_property $enable slack_min]
    record enable scan_en [format %.4f $setup] [format %.4f $hold]
    puts "check-views: scan_en reaches [join [lmap {clock count} $clocks {format "%d endpoints on %s" $count $clock}] {, }],\
        setup slack [format %.3f $setup] ns, hold slack [format %.3f $hold] ns"
}

record end
close $results
file rename -force $output_file.tmp $output_file
