# Spare cell check

source [file join [file dirname [info script]] common.tcl]

# Targets
set coverage_limit 150.0
set tie_load_limit 8
set functional_clocks {core_clk dn_fclk up_fclk}
set spare_kinds {
    nand2 sg13g2_nand2_1 gate
    nor2 sg13g2_nor2_1 gate
    inv sg13g2_inv_2 gate
    mux2 sg13g2_mux2_1 gate
    xor2 sg13g2_xor2_1 gate
    a21o sg13g2_a21o_1 gate
    buf sg13g2_buf_2 gate
    diode0 sg13g2_antennanp diode
    diode1 sg13g2_antennanp diode
    flop0 sg13g2_sdfrbp_1 flop
    flop1 sg13g2_sdfrbp_1 flop
    tie_high sg13g2_tiehi tie
    tie_low0 sg13g2_tielo tie
    tie_low1 sg13g2_tielo tie
}
set tie_masters {sg13g2_tiehi sg13g2_tielo}

# Read the final layout and its clocks
read_corner slow
read_design
read_sdc [check_file CHECK_SDC]

# Give an instance name without the escapes of the database
proc plain_name {inst} {
    return [string map {"\\" ""} [$inst getName]]
}

# Give the centre of an instance in microns
proc centre {inst} {
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    return [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
}

# Give the loads of a net, as instance pins and output ports
proc net_loads {net} {
    set loads {}
    if {$net == "NULL"} {
        return $loads
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] == "OUTPUT"} {
            lappend loads $bterm
        }
    }
    return $loads
}

# Give the instance pin or input port that drives a net
proc net_driver {net} {
    if {$net == "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] == "INPUT"} {
            return $bterm
        }
    }
    return ""
}

# Tell whether a pin is open: no net, or a net without loads
proc is_open {iterm} {
    set net [$iterm getNet]
    return [expr {$net == "NULL" || ![llength [net_loads $net]]}]
}

# Tell whether a master inverts its input
proc inverts {master} {
    set name [$master getName]
    if {![info exists ::inverting($name)]} {
        set cell [lindex [get_lib_cells */$name] 0]
        set ::inverting($name) [expr {$cell != "" && [get_property $cell is_inverter]}]
    }
    return $::inverting($name)
}

# Trace a net back through buffers and inverters to its source
# The result is the source, as "port NAME" or "INSTANCE/PIN", the number of inversions on the way modulo 2, and
# the driving pin or port.
proc net_source {net} {
    set start $net
    if {[info exists ::sources($start)]} {
        return $::sources($start)
    }
    set inversions 0
    set seen {}
    set source none
    set driver ""
    while {$net != "NULL" && $net ni $seen} {
        lappend seen $net
        set driver [net_driver $net]
        if {$driver == ""} {
            set source none
            break
        }
        if {[string match "*dbBTerm" $driver]} {
            set source "port [$driver getName]"
            break
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        set source "[plain_name $inst]/[[$driver getMTerm] getName]"
        if {![passes_data $master]} {
            break
        }
        incr inversions [inverts $master]
        set net "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    set ::sources($start) [list $source [expr {$inversions % 2}] $driver]
    return $::sources($start)
}

# Give the signal output of an instance
proc signal_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "cannot run: [plain_name $inst] has no signal output"
}

# Give a value of a dictionary, or a default where it has none
proc value_or {dictionary key default} {
    return [expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : $default}]
}

# Tell whether a net comes from a tie cell
proc is_tied {net} {
    set driver [lindex [net_source $net] 2]
    return [expr {$driver != "" && [string match "*dbITerm" $driver]
        && [[[$driver getInst] getMaster] getName] in $::tie_masters}]
}

# Find the scan inputs and scan outputs that a net reaches through buffers and inverters
# The result holds them and the other loads that the net reaches.
proc scan_sinks {net} {
    set sinks {}
    set others {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {$net == "NULL" || $net in $seen} {
            continue
        }
        lappend seen $net
        foreach bterm [$net getBTerms] {
            if {[string match "scan_out*" [$bterm getName]]} {
                lappend sinks "port [$bterm getName]"
            }
        }
        foreach iterm [net_loads $net] {
            if {[string match "*dbBTerm" $iterm]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] == "SCD"} {
                lappend sinks "[plain_name $inst]/SCD"
            } elseif {[passes_data [$inst getMaster]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend pending [$output getNet]
                    }
                }
            } else {
                lappend others "[plain_name $inst]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return [list $sinks $others]
}

# Sort points into square bins
proc bin_points {name points size} {
    upvar #0 $name bins
    array unset bins
    foreach point $points {
        lassign $point x y
        lappend bins([expr {int(floor($x / $size))}],[expr {int(floor($y / $size))}]) $point
    }
}

# Find the nearest binned point to x y
# Rings of bins are searched outwards, and the search stops once no bin further out can hold a nearer point.
# The result is the distance and the point, or an empty list when there is none.
proc nearest_point {name size x y rings} {
    upvar #0 $name bins
    set column [expr {int(floor($x / $size))}]
    set row [expr {int(floor($y / $size))}]
    set best ""
    set best_squared 0.0
    for {set ring 0} {$ring <= $rings} {incr ring} {
        for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
            for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
                if {max(abs($i - $column), abs($j - $row)) != $ring || ![info exists bins($i,$j)]} {
                    continue
                }
                foreach point $bins($i,$j) {
                    set squared [expr {([lindex $point 0] - $x) ** 2 + ([lindex $point 1] - $y) ** 2}]
                    if {$best == "" || $squared < $best_squared} {
                        set best $point
                        set best_squared $squared
                    }
                }
            }
        }
        if {$best != "" && sqrt($best_squared) <= $ring * $size} {
            break
        }
    }
    if {$best == ""} {
        return {}
    }
    return [list [expr {sqrt($best_squared)}] $best]
}

# Give the binned points within a radius of x y
proc points_within {name size x y radius} {
    upvar #0 $name bins
    set reach [expr {int(ceil($radius / $size))}]
    set column [expr {int(floor($x / $size))}]
    set row [expr {int(floor($y / $size))}]
    set found {}
    for {set i [expr {$column - $reach}]} {$i <= $column + $reach} {incr i} {
        for {set j [expr {$row - $reach}]} {$j <= $row + $reach} {incr j} {
            if {![info exists bins($i,$j)]} {
                continue
            }
            foreach point $bins($i,$j) {
                if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) <= $radius} {
                    lappend found $point
                }
            }
        }
    }
    return $found
}

# Sort the spare cells into groups
report_line "## Groups"
set kind_masters [dict create]
foreach {kind master role} $spare_kinds {
    dict set kind_masters $kind $master
}
set groups [dict create]
set spare_insts [dict create]
set spare_named [dict create]
set unparsed 0
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {![string match "spare_*" $name]} {
        continue
    }
    dict set spare_named $inst 1
    if {![regexp {^(spare_([a-z]+[0-9]*)_[0-9]+)_([a-z0-9_]+)$} $name -> group region kind]
        || ![dict exists $kind_masters $kind]} {
        incr unparsed
        report_miss "$name is named as a spare but fits no group and kind"
        continue
    }
    if {[dict exists $groups $group cells $kind]} {
        report_miss "$group holds two cells of kind $kind"
        continue
    }
    dict set groups $group region $region
    dict set groups $group cells $kind $inst
    dict set spare_insts $inst $group
}
set misnamed 0
dict for {group content} $groups {
    if {![regexp {^(band|center|dn|up|channel)$} [dict get $content region]]} {
        incr misnamed
        report_miss "$group is named for region [dict get $content region], which is none of band, center, dn, up and channel"
    }
}
if {![dict size $groups]} {
    report_miss "the layout holds no spare group"
}

# Tell which functional clocks reach each register
set register_clocks [dict create]
foreach clock [all_clocks] {
    if {[get_name $clock] ni $functional_clocks} {
        continue
    }
    foreach cell [all_registers -cells -clock $clock] {
        dict lappend register_clocks [get_full_name $cell] [get_name $clock]
    }
}
proc clocks_of {inst} {
    set name [timer_name [$inst getName]]
    if {![dict exists $::register_clocks $name]} {
        return {}
    }
    return [lsort -unique [dict get $::register_clocks $name]]
}

# Find the design's registers with their clock and reset sources
# The domains around a group are those of the design's registers within the domain radius of its centre, or
# that of the nearest one where none is so close. Its clear must come from a reset source that the registers of its clock
# use.
set domain_radius 100.0
set register_points {}
set reset_sources [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $spare_named $inst]} {
        continue
    }
    set clocks [clocks_of $inst]
    if {[llength $clocks] != 1} {
        continue
    }
    lappend register_points [concat [centre $inst] [list $clocks [plain_name $inst]]]
    set clear [$inst findITerm RESET_B]
    if {$clear != "NULL" && ![is_tied [$clear getNet]]} {
        dict set reset_sources $clocks [lrange [net_source [$clear getNet]] 0 1] 1
    }
}
bin_points register_bins $register_points 50.0
report_line "[llength $register_points] registers of the design with one functional clock"

# Check each group
set rows {}
set group_misses 0
dict for {group content} $groups {
    set cells [dict get $content cells]
    set before $::check_misses

    # Check the kinds, masters and placement
    foreach {kind master role} $spare_kinds {
        if {![dict exists $cells $kind]} {
            report_miss "$group has no $kind"
            continue
        }
        set inst [dict get $cells $kind]
        if {[[$inst getMaster] getName] != $master} {
            report_miss "${group}_$kind is a [[$inst getMaster] getName], target $master"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            report_miss "${group}_$kind is [$inst getPlacementStatus], target FIXED"
        }
        if {$role in {gate tie} && ![$inst isDoNotTouch]} {
            report_miss "${group}_$kind is not dont_touch"
        }
    }

    # Count the loads of each tie
    set tie_nets [dict create]
    set tie_loads {}
    foreach kind {tie_high tie_low0 tie_low1} {
        if {![dict exists $cells $kind]} {
            continue
        }
        set net [[signal_output [dict get $cells $kind]] getNet]
        set loads [net_loads $net]
        lappend tie_loads [llength $loads]
        if {$net == "NULL"} {
            continue
        }
        dict set tie_nets $net $kind
        if {[llength $loads] > $tie_load_limit} {
            report_miss "${group}_$kind drives [llength $loads] loads, limit $tie_load_limit"
        }
        foreach load $loads {
            if {[string match "*dbBTerm" $load] || ![dict exists $spare_insts [$load getInst]]
                || [dict get $spare_insts [$load getInst]] != $group} {
                report_miss "${group}_$kind drives [expr {[string match "*dbBTerm" $load] ? "port [$load getName]" : "[plain_name [$load getInst]]/[[$load getMTerm] getName]"}] outside its group"
            }
        }
    }

    # Check the gates and diodes
    foreach {kind master role} $spare_kinds {
        if {$role ni {gate diode} || ![dict exists $cells $kind]} {
            continue
        }
        set inst [dict get $cells $kind]
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            if {$role == "diode" || [$iterm isOutputSignal]} {
                if {![is_open $iterm]} {
                    report_miss "${group}_$kind/$pin is not open"
                }
            } elseif {![dict exists $tie_nets [$iterm getNet]]} {
                report_miss "${group}_$kind/$pin is not tied by a tie cell of its group"
            }
        }
    }

    # Measure the group
    set points [lmap inst [dict values $cells] {centre $inst}]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set spread [tcl::mathfunc::max {*}[lmap point $points {expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}}]]

    # Find the clock domains around the group
    set around [points_within register_bins 50.0 $x $y $domain_radius]
    if {![llength $around]} {
        set around [list [lindex [nearest_point register_bins 50.0 $x $y 100] 1]]
    }
    set domains [lsort -unique [lmap point $around {lindex $point 2}]]

    # Check the flops
    set flop_clocks {}
    foreach kind {flop0 flop1} {
        if {![dict exists $cells $kind]} {
            continue
        }
        set inst [dict get $cells $kind]
        set name ${group}_$kind
        foreach pin {D CLK RESET_B SCE SCD Q} {
            set $pin [$inst findITerm $pin]
            if {[set $pin] == "NULL" || [[set $pin] getNet] == "NULL"} {
                report_miss "$name/$pin is not connected"
                set $pin ""
            }
        }

        # Data tied low by the group
        if {$D != "" && [value_or $tie_nets [$D getNet] none] ni {tie_low0 tie_low1}} {
            report_miss "$name/D is not tied low by a tie cell of its group"
        }

        # Clock of the domain around it
        set clocks [clocks_of $inst]
        lappend flop_clocks [join $clocks +]
        if {[llength $clocks] != 1} {
            report_miss "$name is clocked by [expr {[llength $clocks] ? [join $clocks { and }] : "no functional clock"}]"
        } elseif {$clocks ni $domains} {
            report_miss "$name is clocked by $clocks, but the registers around it by [join $domains { and }]"
        }

        # Clear from a reset source of its clock
        if {$RESET_B != "" && [is_tied [$RESET_B getNet]]} {
            report_miss "$name/RESET_B is tied"
        } elseif {$RESET_B != "" && [llength $clocks] == 1} {
            set source [lrange [net_source [$RESET_B getNet]] 0 1]
            if {![dict exists $reset_sources $clocks $source]} {
                report_miss "$name/RESET_B comes from [lindex $source 0], which clears no register of $clocks"
            }
        }

        # Scan enable from scan_en
        if {$SCE != "" && [lrange [net_source [$SCE getNet]] 0 1] != [list "port scan_en" 0]} {
            report_miss "$name/SCE comes from [lindex [net_source [$SCE getNet]] 0], not scan_en"
        }

        # Place in a scan chain
        if {$SCD != ""} {
            lassign [net_source [$SCD getNet]] source inversions driver
            if {[string match "*dbBTerm" $driver]} {
                set previous [string match "scan_in*" [$driver getName]]
            } else {
                set previous [expr {$driver != "" && [[$driver getInst] findITerm SCD] != "NULL"
                    && [[$driver getMTerm] getName] in {Q Q_N}}]
            }
            if {!$previous} {
                report_miss "$name/SCD comes from $source, not from a scan flop or scan_in"
            }
        }
        set sinks {}
        set others {}
        foreach pin {Q Q_N} {
            set output [$inst findITerm $pin]
            if {$output != "NULL"} {
                lassign [scan_sinks [$output getNet]] pin_sinks pin_others
                set sinks [concat $sinks $pin_sinks]
                set others [concat $others $pin_others]
            }
        }
        if {[llength $sinks] != 1} {
            report_miss "$name reaches [llength $sinks] scan inputs or scan outputs, target 1"
        }
        if {[llength $others]} {
            report_miss "$name drives [join [lrange $others 0 2] {, }] outside the scan chain"
        }
    }

    set misses [expr {$::check_misses - $before}]
    if {$misses} {
        incr group_misses
    }
    lappend rows [list $group [dict size $cells] "[fixed $x 1] [fixed $y 1]" [fixed $spread 1] \
        [join [lsort -unique $flop_clocks] " "] [join $tie_loads " "] [expr {$misses == 0 ? "complete" : ($misses == 1 ? "1 miss" : "$misses misses")}]]
}
report_table {group cells "centre um" "spread um" "flop clock" "tie loads" verdict} $rows
report_line "[dict size $groups] groups, $group_misses incomplete, $misnamed named for no region, $unparsed spare names unparsed"
report_line

# Find the signal pins of the spare cells
# A fix lands a Via1 on a spare pin and leaves it on Metal2 or Metal3, so no fill of those layers may cover one.
# Pin shapes are binned by their centres, and each fill shape looks for pins within the reach of its edges.
set fill_layers {Metal2 Metal3}
set fill_reach 2.0
set pin_bin 10.0
set pin_count 0
set pin_extent 0.0
array unset pin_bins
foreach inst [dict keys $spare_named] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set name "[plain_name $inst]/[[$iterm getMTerm] getName]"
        incr pin_count
        foreach {layer rect} [join [$iterm getGeometries]] {
            lassign [box_um $rect] x1 y1 x2 y2
            set pin_extent [expr {max($pin_extent, $x2 - $x1, $y2 - $y1)}]
            set column [expr {int(floor(($x1 + $x2) / 2 / $pin_bin))}]
            set row [expr {int(floor(($y1 + $y2) / 2 / $pin_bin))}]
            lappend pin_bins($column,$row) [list $x1 $y1 $x2 $y2 $name]
        }
    }
}

# Measure the fill around the spare pins
set search [expr {$fill_reach + $pin_extent}]
set layer_fills [dict create]
set closest [dict create]
set covered [dict create]
foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    if {$layer ni $fill_layers} {
        continue
    }
    dict incr layer_fills $layer
    lassign [box_um [$fill getRect]] x1 y1 x2 y2
    set first_column [expr {int(floor(($x1 - $search) / $pin_bin))}]
    set last_column [expr {int(floor(($x2 + $search) / $pin_bin))}]
    set first_row [expr {int(floor(($y1 - $search) / $pin_bin))}]
    set last_row [expr {int(floor(($y2 + $search) / $pin_bin))}]
    set hits [dict create]
    for {set column $first_column} {$column <= $last_column} {incr column} {
        for {set row $first_row} {$row <= $last_row} {incr row} {
            if {![info exists pin_bins($column,$row)]} {
                continue
            }
            foreach shape $pin_bins($column,$row) {
                lassign $shape px1 py1 px2 py2 name
                set gap [expr {hypot(max($px1 - $x2, $x1 - $px2, 0.0), max($py1 - $y2, $y1 - $py2, 0.0))}]
                if {$gap > $fill_reach} {
                    continue
                }
                if {![dict exists $closest $layer] || $gap < [lindex [dict get $closest $layer] 0]} {
                    dict set closest $layer [list $gap $name]
                }
                if {$gap == 0.0} {
                    dict set hits $name 1
                }
            }
        }
    }
    foreach name [dict keys $hits] {
        dict incr covered "$name $layer"
    }
}

# Report the fill over the spare pins
report_line "## Fill over the $pin_count signal pins of the spare cells"
set rows {}
foreach layer $fill_layers {
    set pins [llength [lsearch -all -glob [dict keys $covered] "* $layer"]]
    if {[dict exists $closest $layer]} {
        lassign [dict get $closest $layer] gap name
        set nearest [list [fixed $gap 2] $name]
    } else {
        set nearest [list "over $fill_reach" -]
    }
    lappend rows [concat [list $layer [value_or $layer_fills $layer 0] $pins] $nearest]
}

# List the covered pins, the first 20 by name
set listed 0
foreach key [lsort -dictionary [dict keys $covered]] {
    lassign $key name layer
    if {[incr listed] > 20} {
        report_miss "[expr {[dict size $covered] - 20}] more spare pins under fill, counted once on each layer"
        break
    }
    report_miss "$name: [dict get $covered $key] $layer fill shapes over the pin"
}
report_table {layer "fill shapes" "pins covered" "closest fill um" "closest pin"} $rows

# Sum the placed cells
set placed_count 0
set placed_area 0.0
set spare_count 0
set spare_area 0.0
set logic_points {}
set spare_points {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![counted_master $master]} {
        continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    incr placed_count
    set placed_area [expr {$placed_area + $area}]
    if {[dict exists $spare_insts $inst]} {
        incr spare_count
        set spare_area [expr {$spare_area + $area}]
        set group [dict get $spare_insts $inst]
        lappend spare_points [concat [centre $inst] [list $group]]
        dict set groups $group area [expr {[value_or [dict get $groups $group] area 0.0] + $area}]
        continue
    }
    if {[dict exists $spare_named $inst] || [$master getType] in {CORE_WELLTAP CORE_ANTENNACELL}
        || [$master getName] in $tie_masters} {
        continue
    }
    lappend logic_points [concat [centre $inst] [list [plain_name $inst] [$master getName]]]
}

# Measure the distance of each logic cell to the nearest spare cell
# The search gives up past the die, so a layout without spares gives no distance.
bin_points spare_bins $spare_points 75.0
lassign [box_um [$block getDieArea]] die_x1 die_y1 die_x2 die_y2
set rings [expr {int(ceil(max($die_x2 - $die_x1, $die_y2 - $die_y1) / 75.0)) + 1}]
set worst_distance -1.0
set worst ""
set uncovered {}
set region_cells [dict create]
set region_worst [dict create]
foreach point $logic_points {
    lassign $point x y name master
    if {![llength $spare_points]} {
        lappend uncovered [list Inf $name $master $x $y none]
        continue
    }
    lassign [nearest_point spare_bins 75.0 $x $y $rings] distance spare
    set group [lindex $spare 2]
    set region [dict get $groups $group region]
    dict incr region_cells $region
    dict set region_worst $region [expr {max([value_or $region_worst $region 0.0], $distance)}]
    if {$distance > $worst_distance} {
        set worst_distance $distance
        set worst [list $name $master $x $y $group]
    }
    if {$distance > $coverage_limit} {
        lappend uncovered [list $distance $name $master $x $y $group]
    }
}

# Report the coverage by region
report_line "## Coverage, limit $coverage_limit um from a cell centre to the nearest spare cell centre"
set region_groups [dict create]
set region_spares [dict create]
set region_area [dict create]
dict for {group content} $groups {
    set region [dict get $content region]
    dict incr region_groups $region
    dict incr region_spares $region [dict size [dict get $content cells]]
    dict set region_area $region [expr {[value_or $region_area $region 0.0] + [value_or $content area 0.0]}]
}
set rows {}
foreach region [lsort -dictionary [dict keys $region_groups]] {
    lappend rows [list $region [dict get $region_groups $region] [dict get $region_spares $region] \
        [fixed [dict get $region_area $region] 0] [value_or $region_cells $region 0] \
        [fixed [value_or $region_worst $region 0.0] 1]]
}
lappend rows [list all [dict size $groups] $spare_count [fixed $spare_area 0] \
    [expr {[llength $spare_points] ? [llength $logic_points] : 0}] \
    [expr {$worst_distance < 0 ? "-" : [fixed $worst_distance 1]}]]
report_table {region groups "spare cells" "spare um2" "logic cells nearest" "farthest um"} $rows
set count_share [expr {$placed_count ? 100.0 * $spare_count / $placed_count : 0.0}]
set area_share [expr {$placed_area > 0 ? 100.0 * $spare_area / $placed_area : 0.0}]
report_line "spare cells: $spare_count of $placed_count placed cells ([fixed $count_share 2]%),\
    [fixed $spare_area 0] of [fixed $placed_area 0] um2 ([fixed $area_share 2]%)"
report_line "logic cells measured: [llength $logic_points]"
if {$worst != ""} {
    lassign $worst name master x y group
    report_line "worst covered: $name ($master) at [fixed $x 1] [fixed $y 1] um, [fixed $worst_distance 1] um from $group"
}
if {[llength $uncovered]} {
    report_line "logic cells farther than $coverage_limit um, worst first:"
    foreach cell [lrange [lsort -real -decreasing -index 0 $uncovered] 0 9] {
        lassign $cell distance name master x y group
        report_line "    $name ($master) at [fixed $x 1] [fixed $y 1] um,\
            [expr {$distance == "Inf" ? "no spare cell" : "[fixed $distance 1] um from $group"}]"
    }
    report_miss "[llength $uncovered] logic cells lie farther than $coverage_limit um from a spare group"
}
report_line

check_finish check-spares
