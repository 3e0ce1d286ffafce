# Placement with scan stitching

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

# Remove the buffers of synthesis
# No clock tree exists yet, so this takes only the buffers that synthesis chose before cells had places.
remove_buffers

# Keep scan_en unbuffered until its tree is built
set_dont_touch [get_nets -of_objects [get_ports scan_en]]

# Place for the stitch
if {$place_timing_driven} {
    global_placement -density $place_density -timing_driven
} else {
    global_placement -density $place_density
}

# Stitch the chains and build the scan enable tree by location
scan_stitch $reports/scan_chains.rpt
scan_enable_tree

# Release the unit regions
# Global placement treats a region as a fence that keeps every other cell out, which the rest of the design
# cannot afford. The regions therefore guide the first placement only, and the incremental placement then lets
# other cells fill the channels around the units.
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

# Place the chains from where the cells stand
if {$place_timing_driven} {
    global_placement -density $place_density -incremental -timing_driven
} else {
    global_placement -density $place_density -incremental
}

# Repair and legalize
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.1
detailed_placement
improve_placement
check_placement -verbose

# Join the supply pins of the added cells
global_connect

# Write the placement and its stitched netlist
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
write_verilog $::env(FLOW_OUTPUT).v

# Report timing at the slow corner
estimate_parasitics -placement
source $flow_dir/report.tcl
