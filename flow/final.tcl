# Final database

source [file join [file dirname [info script]] setup.tcl]

# Time the clocks as built
# The functional constraints replace those that setup read, since their port delays now count from the mean
# arrival at the registers. They are read as a mode of their own, so that scan shift can join them later.
set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Print a report file
proc print_report {file_name} {
    set file [open $file_name]
    puts [read $file]
    close $file
}

# Report slack per mode, corner and path group
# A path group that a mode lacks draws a warning and gets no row.
proc report_slack {file_name} {
    set report [open $file_name w]
    puts $report "| mode | corner | path group | setup WNS ns | setup TNS ns | hold WNS ns | hold TNS ns |"
    puts $report "| --- | --- | --- | --- | --- | --- | --- |"
    foreach scene {slow fast shift_slow shift_fast} {
        set mode [expr {[string match shift_* $scene] ? "shift" : "func"}]
        foreach group {core_clk dn_fclk up_fclk scan_clk asynchronous {path delay}} {
            set row [list $mode [string map {shift_ {}} $scene] $group]
            foreach side {max min} {
                with_output_to_variable warning {
                    set worst [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1 \
                        -corner $scene]
                }
                if {[string match "*unknown path group*" $warning] || ![llength $worst]} {
                    break
                }
                set failing [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max 0.0 -corner $scene]
                set total 0.0
                foreach path $failing {
                    set total [expr {$total + [get_property $path slack]}]
                }
                lappend row [format %.3f [get_property [lindex $worst 0] slack]] [format %.3f $total]
            }
            if {[llength $row] == 7} {
                puts $report "| [join $row { | }] |"
            }
        }
    }
    close $report
    print_report $file_name
}

# Check the placement
check_placement -verbose

# Count the router's violations and the antennas
set drc_file $reports/final_drc.rpt
detailed_route -check_only -output_drc $drc_file
set violations 0
if {[file exists $drc_file]} {
    set file [open $drc_file]
    set violations [regexp -all -line {^violation type} [read $file]]
    close $file
}
set antennas [check_antennas -report_file $reports/final_antenna.rpt]

# Write the final design
# The database and DEF are written ahead of extraction, which would drop the router's patches. The
# netlist leaves out the fill cells, which have no signal pins.
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $::env(FLOW_OUTPUT).v

# Add scan shift
# Shift joins only for the reports: repairs made against it would pad the capture and host paths for
# scan_clk, which meets their registers late.
read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
foreach corner {slow fast} {
    define_scene shift_$corner -mode shift -liberty [lmap library [get_libs *_$corner*] {get_full_name $library}]
}
set_mode func

# Extract the parasitics of each corner
# The kit's extraction rules are nominal. Capacitance is scaled up 12% for the slow corner and down 12% for
# the fast one, the spread of the kit's other rule sets, as sign-off does.
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules -for_timing
write_spef $::env(FLOW_OUTPUT).spef
set file [open $::env(FLOW_OUTPUT).spef]
set nominal [read $file]
close $file
foreach {corner scale} {slow 1.12 fast 0.88} {
    set spef_file $::env(FLOW_OUTPUT)_$corner.spef
    set file [open $spef_file w]
    puts -nonewline $file [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
    close $file
    read_spef -corner $corner $spef_file
    read_spef -corner shift_$corner $spef_file
}
unset nominal
report_slack $reports/final_slack.rpt

# Write the summary
set report [open $reports/final_summary.rpt w]
puts $report "| figure | value |"
puts $report "| --- | --- |"
puts $report "| router violations | $violations |"
puts $report "| antenna violations | $antennas |"
close $report
print_report $reports/final_summary.rpt
