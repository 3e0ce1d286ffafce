# Metal fill

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/steps.tcl

# Time the clocks as built
set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Fill Metal2 to TopMetal1
# Metal1 fill is drawn by the repair stage after its last placement change, since a cell that the repair adds
# may land on it.
set upper_layers [lrange [dict keys $fill_rules] 1 end]
draw_fill $upper_layers $::env(FLOW_OUTPUT)
report_fill $reports/fill_summary.rpt $upper_layers

# Write the filled design
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def

# Time the filled design with the fill grounded
add_shift_scenes
extract_counting_fill $::env(FLOW_OUTPUT)
read_shift_constraints
report_slack $reports/fill_slack.rpt
