# Placement with scan stitching

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

# Remove the buffers of synthesis
# No clock tree exists yet, so this takes only the buffers that synthesis chose before cells had places.
remove_buffers

# Find the tie nets
set tie_nets {}
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
            lappend tie_nets [[$iterm getNet] getName]
        }
    }
}

# Keep scan_en and the ties unbuffered until the tree is built and the ties are shared
set_dont_touch [get_nets -of_objects [get_ports scan_en]]
set_dont_touch [get_nets $tie_nets]

# Place for the stitch
if {$place_timing_driven} {
    global_placement -density $place_density -timing_driven
} else {
    global_placement -density $place_density
}

# Stitch the chains and build the scan enable tree by location
# Stitching removes the scan outputs' ties, so the tie nets are released first.
unset_dont_touch [get_nets $tie_nets]
scan_stitch $reports/scan_chains.rpt
scan_enable_tree

# Share the tie cells by location
# Synthesis gives each constant one tie cell, and placement's repair would then give every load a cell of its own,
# about 3,500 beside the SRAM pins. Each group of eight loads or fewer gets one tie cell at its centre instead, kept
# from repairs.
set tie_groups {}
foreach tie_net $tie_nets {
    set net [$block findNet $tie_net]
    if {$net == "NULL"} {
        continue
    }
    set items {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend items [list $iterm {*}[pin_point $iterm]]
        }
    }
    if {![llength $items]} {
        continue
    }
    set inst [$output getInst]
    set level [expr {[[$inst getMaster] getName] == "sg13g2_tiehi" ? "high" : "low"}]
    set groups [split_groups $items [expr {([llength $items] + 7) / 8}]]
    foreach group $groups {
        lassign [group_centre $group] x y
        set name "tie_${level}_[llength $tie_groups]"
        set cell [odb::dbInst_create $block [$inst getMaster] "${name}_cell"]
        $cell setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $cell setPlacementStatus PLACED
        set group_net [odb::dbNet_create $block $name]
        [$cell findITerm [[$output getMTerm] getName]] connect $group_net
        foreach item $group {
            [lindex $item 0] disconnect
            [lindex $item 0] connect $group_net
        }
        lappend tie_groups $name
    }
    puts "place: [llength $items] pins tied $level by [llength $groups] tie cells"
    if {![llength [$net getBTerms]]} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}
set_dont_touch [get_nets $tie_groups]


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
