# Final database

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/steps.tcl

# Time the clocks as built
# The functional constraints replace those that setup read, since their port delays now count from the mean
# arrival at the registers. They are read as a mode of their own, so that scan shift can join them later.
set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Check the placement
check_placement -verbose

# Count the router's violations and the antennas
set drc_file $reports/final_drc.rpt
file delete $drc_file
detailed_route -check_only -output_drc $drc_file
set violations [router_violations $drc_file]
set antennas [check_antennas -report_file $reports/final_antenna.rpt]

# Write the final design
# The database and DEF are written ahead of extraction, which would drop the router's patches. The
# netlist leaves out the fill cells, which have no signal pins.
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $::env(FLOW_OUTPUT).v

# Count the fill as grounded metal
# The parasitics of this stage go into the hand-off views, so that they carry the fill's load.
ground_fill

# Add scan shift
# Shift joins only for the reports, once its scenes have parasitics.
add_shift_scenes
extract_corners $::env(FLOW_OUTPUT)
read_shift_constraints
report_slack $reports/final_slack.rpt

# Write the summary
set report [open $reports/final_summary.rpt w]
puts $report "| figure | value |"
puts $report "| --- | --- |"
puts $report "| router violations | $violations |"
puts $report "| antenna violations | $antennas |"
close $report
print_report $reports/final_summary.rpt
