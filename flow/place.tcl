# Placement with scan stitching

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

# Remove the buffers of synthesis
# No clock tree exists yet, so this takes only the buffers that synthesis chose before cells had places.
remove_buffers

# Find the reset nets
# A reset net clears more than eight registers and is named after the synchronizer that releases it. Registers
# without a reset, such as the FIFO words, have their clear tied high, and those tie nets are left to the tie step.
set reset_nets {}
foreach net [$block getNets] {
    set clears 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[[$iterm getMTerm] getName] == "RESET_B"} {
            incr clears
        }
    }
    if {$clears <= 8 || $driver == "NULL" || [regexp {^sg13g2_tie} [[$driver getMaster] getName]]} {
        continue
    }
    set name "reset_[llength $reset_nets]"
    foreach input [$driver getITerms] {
        if {![$input isInputSignal] || [$input getNet] == "NULL"} {
            continue
        }
        foreach source [[$input getNet] getITerms] {
            if {[$source isOutputSignal] && [regexp {^u_(\w+)_reset_sync\W} [[$source getInst] getName] -> domain]} {
                set name "${domain}_reset"
            }
        }
    }
    lappend reset_nets [list $net $name [$driver getName]]
}

# Find the tie nets
# The spare groups and the revision cells have ties of their own, which stay as they are.
set tie_nets {}
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
            lappend tie_nets [[$iterm getNet] getName]
        }
    }
}

# Find the links between synchronizer stages
set sync_links {}
foreach inst [$block getInsts] {
    if {[regexp [join $scan_sync_first |] [$inst getName]] && [$inst findITerm Q] != "NULL"} {
        lappend sync_links [[[$inst findITerm Q] getNet] getName]
    }
}

# Keep scan_en, the resets, the ties and the synchronizer links unbuffered until the trees are built
# An unbuffered reset net pulls its synchronizer's second stage toward the middle of its loads, and the first
# placement's repair would then put buffers between the two stages.
set_dont_touch [get_nets -of_objects [get_ports scan_en]]
foreach reset $reset_nets {
    set_dont_touch [get_nets [[lindex $reset 0] getName]]
}
set_dont_touch [get_nets $tie_nets]
set_dont_touch [get_nets $sync_links]

# Leave the resets untimed until their trees are built
# Through an unbuffered reset net every recovery check fails by hundreds of nanoseconds, which would steer the
# timing-driven placement away from the real paths.
set reset_drivers [get_cells [lmap reset $reset_nets {lindex $reset 2}]]
set_disable_timing $reset_drivers

# Place for the stitch
if {$place_timing_driven} {
    global_placement -density $place_density -timing_driven
} else {
    global_placement -density $place_density
}

# Build the scan_en and reset trees by location
# Any trees built before are taken down first. Placement's repair would string a reset net into chains of 30
# buffers and more, which spend the recovery budget, so each reset net gets a tree like scan_en's.
proc build_trees {} {
    remove_tree [scan_port_net scan_en] scan_enable
    set rows [list [list scan_en port {} {*}[scan_enable_tree]]]
    foreach reset $::reset_nets {
        lassign $reset net name driver
        remove_tree $net $name
        set tree [buffer_tree $net $name]
        lassign $tree loads buffers depth
        puts "place: $name tree of $buffers buffers over $loads pins, $depth deep"
        lappend rows [list $name [string map {\\ {}} $driver] [$net getName] {*}$tree]
    }
    return $rows
}

# Stitch the chains and build the trees
# Stitching removes the scan outputs' ties, so the tie nets are released first.
unset_dont_touch [get_nets $tie_nets]
unset_dont_touch [get_nets $sync_links]
scan_stitch $reports/scan_chains.rpt
build_trees
unset_disable_timing $reset_drivers

# Buffer the ports
# Every port that switches must meet a buffer before any logic, so each port gets one now that the chains are
# stitched. Constant ports, clock inputs and scan_en, whose tree starts at its pin, get none, and a port that
# placement has already given a buffer keeps that one.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2

# Keep each port buffer first on its port
# The buffers and the nets from their pins are kept from repairs, which would otherwise take a buffer out
# again, leave logic on the port net or put hold cells in front of the buffer. A capture port's buffer also
# joins its fence, since global placement keeps every cell outside a group out of the fence.
set port_nets {}
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
        continue
    }
    set cells [lmap iterm [$net getITerms] {$iterm getInst}]
    set others [lmap cell $cells {expr {[regexp {^sg13g2_buf_} [[$cell getMaster] getName]] ? [continue] : $cell}}]
    if {![llength $cells] || [llength $others]} {
        continue
    }
    lappend port_nets [$net getName]
    foreach cell $cells {
        lappend port_buffers [$cell getName]
        if {[regexp {^(dn|up)_(data|valid|last)} [$bterm getName] -> side]} {
            [$block findGroup ${side}_port] addInst $cell
        }
    }
}
set_dont_touch [get_cells $port_buffers]
set_dont_touch [get_nets $port_nets]
puts "place: [llength $port_buffers] port buffers on [llength $port_nets] ports"

# Keep the synchronizer links unbuffered for good
# A buffer between the two stages would eat into the time that the first stage has to settle.
set_dont_touch [get_nets $sync_links]

# Share the tie cells by location
# Synthesis gives each constant one tie cell, and placement's repair would then give every load a cell of its own,
# about 3,500 beside the SRAM pins. Each group of eight loads or fewer gets one tie cell at its centre instead, kept
# from repairs.
set tie_groups {}
set tie_rows {}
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
    lappend tie_rows [list "tie $level" [string map {\\ {}} [$inst getName]] {} [llength $items] [llength $groups] 1]
    if {![llength [$net getBTerms]]} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}
set_dont_touch [get_nets $tie_groups]

# Release the unit regions
# Global placement treats a region as a fence that keeps every other cell out, which the rest of the design
# cannot afford. The unit regions therefore guide the first placement only, and the incremental placement then
# lets other cells fill the channels around the units. The port fences stay, since the forwarded-clock logic
# must keep to its corner for the port trees, and so does the host output fence.
foreach region [$block getRegions] {
    if {[string match *_port [$region getName]] || [$region getName] eq "host_out"} {
        continue
    }
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

# Cap the density of the SRAM channels
# The placer fills every bin to the target density, repair and legalizing then push the narrow channels past it,
# and the hold cells of the SRAM inputs still have to go there after the clock tree. A partial blockage holds each
# channel lower while placing, and is removed again before legalizing. The placer scales the target density by
# the blockage's share, so the share is the channel density over the target.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [list [expr {[[$inst getBBox] xMin] / double($dbu)}] $inst]
    }
}
set macros [lmap macro [lsort -real -index 0 $macros] {lindex $macro 1}]
set band_top [tcl::mathfunc::min {*}[lmap inst $macros {expr {[[$inst getBBox] yMin] / double($dbu)}}]]
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set channel_blockages {}
for {set index 0} {$index < [llength $macros] - 1} {incr index} {
    set west [lindex $macros $index]
    set east [lindex $macros $index+1]
    if {[$west getOrient] == "R90" && [$east getOrient] == "MXR90"} {
        lappend channel_blockages [create_blockage -region [list [expr {[[$west getBBox] xMax] / double($dbu)}] \
            $band_top [expr {[[$east getBBox] xMin] / double($dbu)}] $core_top] \
            -max_density [expr {round(100.0 * $channel_density / $place_density)}]]
    }
}

# Cap the center region below the region limit
# The center takes the command unit and what the placer spills from the band, and at the global target it filled
# to the region limit of 65%. A soft cap over the widest gap between facing backs keeps it at the center density.
set center_gap {0 0 0}
for {set index 0} {$index < [llength $macros] - 1} {incr index} {
    set west_edge [expr {[[[lindex $macros $index] getBBox] xMax] / double($dbu)}]
    set east_edge [expr {[[[lindex $macros $index+1] getBBox] xMin] / double($dbu)}]
    if {$east_edge - $west_edge > [lindex $center_gap 0]} {
        set center_gap [list [expr {$east_edge - $west_edge}] $west_edge $east_edge]
    }
}
lappend channel_blockages [create_blockage -region [list [expr {[lindex $center_gap 1] + $sram_halo_other}] $band_top \
    [expr {[lindex $center_gap 2] - $sram_halo_other}] $core_top] \
    -max_density [expr {round(100.0 * $center_density / $place_density)}]]

# Place the chains from where the cells stand
if {$place_timing_driven} {
    global_placement -density $place_density -incremental -timing_driven
} else {
    global_placement -density $place_density -incremental
}

# Remove the channel caps
foreach blockage $channel_blockages {
    odb::dbBlockage_destroy $blockage
}

# Build the trees again from where the loads now stand
# The incremental placement moves loads away from the buffers that were chosen for them, and its repair resizes
# them. The final buffers keep their sizes.
set tree_rows [concat [build_trees] $tie_rows]
set tree_buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^(scan_enable|\w+_reset)_\d+_buffer$} [$inst getName]]} {
        lappend tree_buffers [$inst getName]
    }
}
set_dont_touch [get_cells $tree_buffers]

# Set each revision bit's two tie cells side by side
# The pair goes on the row nearest the used cell and is held there, so that a metal fix moves the bit with a
# short Metal2 wire and no legalizer parts the two.
proc firm_overlap {x1 y1 x2 y2} {
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {$x1 < [$box xMax] && [$box xMin] < $x2 && $y1 < [$box yMax] && [$box yMin] < $y2} {
            return 1
        }
    }
    return 0
}
set revision_pairs {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*u_revision\W+g_bit\W+(\d+)\W+)u_(high|low)$} [$inst getName] -> prefix bit level]} {
        dict set revision_pairs $bit $level $inst
    }
}
foreach bit [lsort -integer [dict keys $revision_pairs]] {
    set used ""
    set other ""
    foreach inst [dict values [dict get $revision_pairs $bit]] {
        set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        if {[$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
            set used $inst
        } else {
            set other $inst
        }
    }
    if {$used eq "" || $other eq ""} {
        error "place: revision bit $bit has no used and unused tie cell"
    }
    lassign [$used getLocation] x y
    set width [[$used getMaster] getWidth]
    set nearest ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x + 4 * $width > [$box xMax]} {
            continue
        }
        set distance [expr {abs([$box yMin] - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $row]
        }
    }
    set row [lindex $nearest 1]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set x [expr {[$box xMin] + round(($x - [$box xMin]) / double($site)) * $site}]
    while {[firm_overlap $x [$box yMin] [expr {$x + 2 * $width}] [$box yMax]]} {
        incr x [expr {2 * $width}]
    }
    foreach inst [list $used $other] offset [list 0 $width] {
        $inst setOrient [$row getOrient]
        $inst setLocation [expr {$x + $offset}] [$box yMin]
        $inst setPlacementStatus FIRM
    }
}

# Give every input pin an antenna diode
attach_pin_diodes place

# Keep the spare flops from repairs until the clock trees
set spare_flops [lmap inst [$block getInsts] {expr {[regexp {^spare_\w+_flop\d$} [$inst getName]] ? $inst : [continue]}}]
foreach inst $spare_flops {
    $inst setDoNotTouch 1
}
puts "place: [llength $spare_flops] spare flops kept from repairs"

# Repair and legalize
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.1

# Take out the hold buffers of the setup repair
# The repair also pads hold, which with ideal clocks only guesses at what the trees decide. With the delay
# cells barred it took some 150 buffers, a point of one SRAM channel. Hold is repaired after the trees.
set hold_buffers [lmap inst [$block getInsts] {expr {[string match hold* [$inst getName]] ? [$inst getName] : [continue]}}]
if {[llength $hold_buffers]} {
    remove_buffers {*}$hold_buffers
}
puts "place: [llength $hold_buffers] hold buffers of the setup repair taken out"
size_long_drivers $repair_drive_span 0
attach_pin_diodes place
detailed_placement
improve_placement
check_placement -verbose

# Count the cells that left their fence
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        set outside 0
        foreach inst [$group getInsts] {
            set box [$inst getBBox]
            set inside 0
            foreach boundary [$region getBoundaries] {
                if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax]
                    && [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]} {
                    set inside 1
                }
            }
            incr outside [expr {!$inside}]
        }
        puts "place: $outside of [llength [$group getInsts]] cells of [$group getName] outside the fence"
    }
}

# Join the supply pins of the added cells
global_connect

# Write the placement and its stitched netlist
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
write_verilog $::env(FLOW_OUTPUT).v

# Report timing at the slow corner
estimate_parasitics -placement
source $flow_dir/report.tcl
