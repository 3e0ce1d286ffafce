# Region utilization check

source [file join [file dirname [info script]] common.tcl]

# Targets
set region_limit 65.0
set region_names {u_update0 "profile 0" u_update1 "profile 1" u_tracker "tracker pair" u_update2 "profile 2"}

# Read the design
read_design
lassign [box_um [$block getCoreArea]] core_x1 core_y1 core_x2 core_y2
set srams [find_srams]
set halos [lmap sram $srams {dict get $sram halo}]
if {![llength $srams]} {
    error "cannot run: the design holds no macros to derive regions from"
}

# Derive the regions from the macros
# The south band runs under the lowest halo. Above it each unit's columns make one region from its west halo to
# its east halo, and the center region fills the gap between profile 1 and the tracker pair. A channel is the
# gap between two facing pin edges.
set band_top [tcl::mathfunc::min {*}[lmap halo $halos {lindex $halo 1}]]
set regions {}
dict for {unit name} $region_names {
    set unit_halos {}
    foreach sram $srams {
        if {[dict get $sram unit] == $unit} {
            lappend unit_halos [dict get $sram halo]
        }
    }
    if {![llength $unit_halos]} {
        error "cannot run: no macro of $unit"
    }
    set west [expr {max($core_x1, [tcl::mathfunc::min {*}[lmap halo $unit_halos {lindex $halo 0}]])}]
    set east [expr {min($core_x2, [tcl::mathfunc::max {*}[lmap halo $unit_halos {lindex $halo 2}]])}]
    dict set unit_span $unit [list $west $east]
}
foreach unit {u_update0 u_update1} {
    lassign [dict get $unit_span $unit] west east
    lappend regions [list [dict get $region_names $unit] $west $band_top $east $core_y2]
}
lappend regions [list center [lindex [dict get $unit_span u_update1] 1] $band_top \
    [lindex [dict get $unit_span u_tracker] 0] $core_y2]
foreach unit {u_tracker u_update2} {
    lassign [dict get $unit_span $unit] west east
    lappend regions [list [dict get $region_names $unit] $west $band_top $east $core_y2]
}
lappend regions [list "south band" $core_x1 $core_y1 $core_x2 $band_top]
set count [dict create]
for {set index 0} {$index < [llength $srams] - 1} {incr index} {
    set sram [lindex $srams $index]
    set partner [lindex $srams $index+1]
    if {[dict get $sram pin_edge] == "east" && [dict get $partner pin_edge] == "west"} {
        set unit [dict get $sram unit]
        dict incr count $unit
        lappend regions [list "[dict get $region_names $unit] channel [dict get $count $unit]" \
            [lindex [dict get $sram box] 2] $band_top [lindex [dict get $partner box] 0] $core_y2]
    }
}
lappend regions [list core $core_x1 $core_y1 $core_x2 $core_y2]

# Sum the cell area in each region
# A cell on a region edge counts in both regions with the part that lies in each. Spare cells and pin diodes
# count like the design's own cells and are also summed apart.
set cell_area [dict create]
set spare_area [dict create]
set diode_area [dict create]
foreach region $regions {
    foreach sums {cell_area spare_area diode_area} {
        dict set $sums [lindex $region 0] 0.0
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![counted_master $master]} {
        continue
    }
    set sums {cell_area}
    if {[string match spare_* [$inst getName]]} {
        lappend sums spare_area
    } elseif {[string match pin_diode_* [$inst getName]]} {
        lappend sums diode_area
    }
    set box [box_um [$inst getBBox]]
    foreach region $regions {
        set area [clipped_area $box [lrange $region 1 4]]
        if {$area > 0.0} {
            foreach sum $sums {
                dict set $sum [lindex $region 0] [expr {[dict get [set $sum] [lindex $region 0]] + $area}]
            }
        }
    }
}

# Report each region against the limit
set rows {}
foreach region $regions {
    lassign $region name x1 y1 x2 y2
    set box [list $x1 $y1 $x2 $y2]
    set area [expr {($x2 - $x1) * ($y2 - $y1)}]
    set free [expr {$area - [union_area $halos $box]}]
    set cells [dict get $cell_area $name]
    set utilization [expr {$free > 0.0 ? 100.0 * $cells / $free : 0.0}]
    set verdict [expr {$name == "core" ? "-" : ($utilization > $region_limit ? "over" : "met")}]
    lappend rows [list $name "[fixed $x1 1] [fixed $y1 1] [fixed $x2 1] [fixed $y2 1]" [fixed $area 0] \
        [fixed $free 0] [fixed $cells 0] [fixed [dict get $spare_area $name] 0] [fixed [dict get $diode_area $name] 0] \
        "[fixed $utilization 1]%" $verdict]
    if {$verdict == "over"} {
        report_miss "$name at [fixed $utilization 1]%, limit $region_limit%"
    }
}
report_line "## Regions, limit $region_limit% of the area outside macros and halos"
report_table {region "box um" "area um2" "free um2" "cells um2" "spares um2" "pin diodes um2" utilization verdict} $rows
report_line "Cells include the spares and pin diodes."

check_finish check-regions
