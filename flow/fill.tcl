# Metal fill

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/steps.tcl

# Time the clocks as built
set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Keep fill off the pins that a metal fix reaches
# The fill command keeps its spacing from every wire, so the pins are covered by wires of a net of its own for
# the time of the fill. The unused revision ties are those that routing kept Metal2 off.
set keepout_net [odb::dbNet_create $block fill_keepout]
$keepout_net setSpecial
set keepout_wire [odb::dbSWire_create $keepout_net ROUTED]
set margin [expr {round($fill_pin_margin * $dbu)}]
proc keep_fill_off {box} {
    foreach layer $::fill_pin_layers {
        odb::dbSBox_create $::keepout_wire [$::tech findLayer $layer] [expr {[$box xMin] - $::margin}] \
            [expr {[$box yMin] - $::margin}] [expr {[$box xMax] + $::margin}] [expr {[$box yMax] + $::margin}] NONE
    }
}

set revision_pins 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "Metal2"} {
        keep_fill_off $box
        incr revision_pins
    }
}

set spare_pins 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        keep_fill_off [$iterm getBBox]
        incr spare_pins
    }
}
puts "fill: kept off $revision_pins unused revision ties and $spare_pins spare pins"

# Keep fill further from clock wiring
set clock_margin [expr {round(($fill_clock_space - $fill_wire_space) * $dbu)}]
set clock_shapes 0
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
        continue
    }
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        odb::dbSBox_create $keepout_wire [$shape getTechLayer] [expr {[$shape xMin] - $clock_margin}] \
            [expr {[$shape yMin] - $clock_margin}] [expr {[$shape xMax] + $clock_margin}] \
            [expr {[$shape yMax] + $clock_margin}] NONE
        incr clock_shapes
    }
}
puts "fill: kept $fill_clock_space um from $clock_shapes clock wire shapes"

# Fill each layer
# The fill command ends its shapes on the edge of the area that it is given, so each layer gets the core, cut
# back where the core comes closer to the die than the layer's outline spacing.
set die [$block getDieArea]
set core [$block getCoreArea]
dict for {layer rule} $fill_rules {
    set wire_space [expr {max([dict get $rule rule_space], $fill_wire_space)}]
    if {$layer eq "TopMetal1"} {
        set wire_space [dict get $rule rule_space]
    }
    set rules_file [file rootname $::env(FLOW_OUTPUT)]_rules_$layer.json
    set file [open $rules_file w]
    puts $file [format {{"layers": {"%s": {"name": "%s", "layer": %d, "datatype": 0, "space_to_outline": 0,
  "non-opc": {"datatype": %d, "width": [%s], "height": [%s], "space_to_fill": %s, "space_to_non_fill": %s}}}}} \
        $layer $layer [dict get $rule gds] $fill_datatype [join [dict get $rule lengths] ", "] \
        [join [dict get $rule widths] ", "] [dict get $rule fill_space] $wire_space]
    close $file

    set inset [expr {round([dict get $rule outline_space] * $dbu)}]
    set area [list [expr {max([$core xMin], [$die xMin] + $inset)}] [expr {max([$core yMin], [$die yMin] + $inset)}] \
        [expr {min([$core xMax], [$die xMax] - $inset)}] [expr {min([$core yMax], [$die yMax] - $inset)}]]
    density_fill -rules $rules_file -area [lmap value $area {expr {$value / double($dbu)}}]
}
odb::dbNet_destroy $keepout_net

# Count the fill of each layer
set counts {}
set areas {}
foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    set box [$fill getRect]
    dict incr counts $layer
    if {![dict exists $areas $layer]} {
        dict set areas $layer 0.0
    }
    dict set areas $layer [expr {[dict get $areas $layer] + double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
}
set die_area [expr {double([$die dx]) * [$die dy] / ($dbu * $dbu)}]
set report [open $reports/fill_summary.rpt w]
puts $report "| layer | fill shapes | fill area um2 | share of the die % |"
puts $report "| --- | --- | --- | --- |"
dict for {layer rule} $fill_rules {
    if {![dict exists $counts $layer]} {
        error "fill: no fill on $layer"
    }
    puts $report [format "| %s | %d | %.0f | %.2f |" $layer [dict get $counts $layer] [dict get $areas $layer] \
        [expr {100.0 * [dict get $areas $layer] / $die_area}]]
}
close $report
print_report $reports/fill_summary.rpt

# Write the filled design
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def

# Time the filled design
add_shift_scenes
extract_corners $::env(FLOW_OUTPUT)
read_shift_constraints
report_slack $reports/fill_slack.rpt
