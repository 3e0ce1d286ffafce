# Hand-off views

# Load one corner
# Each timing view is written in a session that holds its own corner alone, since a session with several
# gives every view the slow corner's clock-to-output times.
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
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
puts "views: $views/${design}_$corner.lib"

# Write the abstract, the netlist and the parasitics once
if {$corner eq "typ"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $views/$design.v
    puts "views: $views/$design.lef, $views/$design.v, $views/$design.sdc"
}
