# Clock trees

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/steps.tcl

# Find the clock mux behind a clock port
# Buffers between the port and the mux are followed, so the mux is found however placement left the port net.
proc clock_mux {port} {
    set net [[$::block findBTerm $port] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[$inst findITerm A0] ne "NULL" && [$inst findITerm A1] ne "NULL"} {
                return $inst
            }
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                set next [[$inst findITerm X] getNet]
            }
        }
        if {$next eq "NULL"} {
            break
        }
        set net $next
    }
    error "cts: no clock mux behind $port"
}

# List the input pins on a net
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Give the center of an instance or a pin in microns
proc center_of {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Give the mean center of the cells of some pins
proc centroid {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [center_of [$iterm getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

# Sort pins from west to east
proc sort_by_x {iterms} {
    set keyed [lmap iterm $iterms {list [lindex [center_of $iterm] 0] $iterm}]
    lmap item [lsort -real -index 0 $keyed] {lindex $item 1}
}

# Insert one clock buffer in front of some pins and return it
proc clock_buffer {master name iterms location} {
    set pins [lmap iterm $iterms {get_pins [$iterm getName]}]
    set buffer [insert_buffer -buffer_cell $master -load_pins $pins -load_pins_on_diff_nets \
        -location $location -buffer_name $name -net_name ${name}_clock]
    set inst [$::block findInst [get_full_name $buffer]]
    [[$inst findITerm X] getNet] setSigType CLOCK
    return $inst
}

# Name the unit of an instance
# The unit is the first level of the hierarchy, whatever separator the netlist uses.
proc unit_of {inst} {
    regexp {^\\?([A-Za-z0-9_]+)} [$inst getName] -> unit
    return $unit
}

# Drive some pins through a chain of buffers from a start point
# The buffers are spread evenly from the start towards the pins, the first one at the start, so each drives
# an equal share of the run. The chain's first input is returned.
proc buffer_chain {master name iterms start stages} {
    lassign [centroid $iterms] x y
    lassign $start start_x start_y
    for {set stage $stages} {$stage >= 1} {incr stage -1} {
        set share [expr {($stage - 1.0) / $stages}]
        set location [list [expr {$start_x + $share * ($x - $start_x)}] [expr {$start_y + $share * ($y - $start_y)}]]
        set buffer [clock_buffer $master ${name}_$stage $iterms $location]
        set iterms [list [$buffer findITerm A]]
    }
    return [lindex $iterms 0]
}

# Free the spare flops for the trees
# Their clock pins are moved onto the tree's leaves like every other register's.
foreach inst [$block getInsts] {
    if {[regexp {^spare_\w+_flop\d$} [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}

set trunk_buffer sg13g2_buf_16
set branch_buffer sg13g2_buf_16
set tap_buffer sg13g2_buf_16
set branch_step 800.0

# Find the three roots
set core_mux [clock_mux core_clk]
set dn_mux [clock_mux dn_fclk]
set up_mux [clock_mux up_fclk]
foreach mux [list $core_mux $dn_mux $up_mux] {
    set root [[$mux findITerm X] getNet]
    $root setSigType CLOCK
    foreach iterm [net_loads $root] {
        if {[string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
            error "cts: [$root getName] is buffered already"
        }
    }
    puts "cts: [$mux getName] drives [llength [net_loads $root]] clock pins"
}

# Drive the port muxes' selects through chains
# scan_mode selects the clock at every mux, and the port muxes stand some 2 mm from its pin. Left to repair,
# both far select pins hung on one buffer, and its wire of 3 mm broke their slew limit. Each port mux gets a
# chain of buffers from the pin's side instead, one every 800 um, kept from repairs.
set select_pin [lindex [[$block findBTerm scan_mode] getBPins] 0]
set select_start [center_of $select_pin]
foreach mux [list $dn_mux $up_mux] {
    lassign [center_of $mux] mux_x mux_y
    set stages [expr {max(1, int(ceil((abs($mux_x - [lindex $select_start 0]) + abs($mux_y - [lindex $select_start 1])) \
        / $branch_step)))}]
    set iterms [list [$mux findITerm S]]
    for {set stage $stages} {$stage >= 1} {incr stage -1} {
        set share [expr {($stage - 1.0) / $stages}]
        set x [expr {[lindex $select_start 0] + $share * ($mux_x - [lindex $select_start 0])}]
        set y [expr {[lindex $select_start 1] + $share * ($mux_y - [lindex $select_start 1])}]
        set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [lmap iterm $iterms {get_pins [$iterm getName]}] \
            -location [list $x $y] -buffer_name select_chain -net_name select_chain]
        set inst [$block findInst [get_full_name $buffer]]
        set_dont_touch [get_nets [[[$inst findITerm X] getNet] getName]]
        set iterms [list [$inst findITerm A]]
    }
    puts "cts: [$mux getName] select driven through $stages buffers"
}

# Move far clock gates to their registers
# A gate that placement left far from the registers that it clocks would drive its whole tree over that
# distance with its weak output, and every register behind it would arrive late. Such a gate moves to the
# middle of its registers, and the enable wire takes the distance instead.
set gate_reach 50.0
set moved 0
foreach inst [$block getInsts] {
    set gated [$inst findITerm GCLK]
    if {$gated eq "NULL" || [$gated getNet] eq "NULL" || ![llength [net_loads [$gated getNet]]]} {
        continue
    }
    lassign [centroid [net_loads [$gated getNet]]] x y
    lassign [center_of $inst] gate_x gate_y
    if {abs($x - $gate_x) + abs($y - $gate_y) > $gate_reach} {
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        incr moved
    }
}
puts "cts: $moved clock gates moved to their registers"

# Place each clock mux beside its port
# A mux that placement pulled away from its port would add the way back to the insertion delay of its tree.
set core_box [$block getCoreArea]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
foreach {port mux} [list core_clk $core_mux dn_fclk $dn_mux up_fclk $up_mux] {
    lassign [center_of [$block findBTerm $port]] pin_x pin_y
    lassign [center_of $mux] mux_x mux_y
    if {abs($pin_x - $mux_x) + abs($pin_y - $mux_y) > 10 * $row_height} {
        set y [expr {$pin_y > [$core_box yMax] / 2 / $dbu ? [$core_box yMax] / $dbu - 2 * $row_height : $row_height}]
        $mux setLocation [expr {round($pin_x * $dbu)}] [expr {round($y * $dbu)}]
        $mux setPlacementStatus PLACED
        puts [format "cts: %s moved from (%.0f, %.0f) to its port at (%.0f, %.0f)" [$mux getName] $mux_x $mux_y $pin_x $y]
    }
}

# Find the south band
# The band ends where the lowest SRAM halo begins. The spine of the core tree runs along its middle.
set sram_halo 10.0
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set band_top [expr {[tcl::mathfunc::min {*}[lmap inst $macros {expr {[[$inst getBBox] yMin] / double($dbu)}}]] - $sram_halo}]
set spine_y [expr {$band_top / 2}]
puts [format "cts: south band up to %.0f um, spine at %.0f um" $band_top $spine_y]

# Split each forwarded clock into capture registers, clock gates and other registers
# A capture register takes its data from an input port, through buffers and inverters at most, which timing
# repair may have put on the port net. Its subtree is kept apart, so that skew among the capture registers
# stays small whatever the spread of the rest. The gates and the other registers get roots of their own, as
# the taps of the core tree do.
proc fed_by_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return 1
        }
        set driver "NULL"
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# Split pins into compact groups
# The pins are halved across their longer extent, with counts in proportion to the groups that each half
# needs, until no group holds more than size pins. That gives the fewest groups that the limit allows.
proc location_groups {iterms size {max_span 1e9}} {
    set count [llength $iterms]
    if {$count <= 1} {
        return [list $iterms]
    }
    set points [lmap iterm $iterms {list $iterm {*}[center_of $iterm]}]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$count <= $size && $width + $height <= $max_span} {
        return [list $iterms]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lmap point [lsort -real -index $axis $points] {lindex $point 0}]
    set groups [expr {max(2, ($count + $size - 1) / $size)}]
    set half [expr {round($count * ($groups / 2) / double($groups))}]
    concat [location_groups [lrange $sorted 0 $half-1] $size $max_span] \
        [location_groups [lrange $sorted $half end] $size $max_span]
}

# Count the buffer levels that a tree of some pins needs
proc tree_levels {count} {
    set levels 0
    while {$count > 8} {
        set count [expr {($count + 7) / 8}]
        incr levels
    }
    return $levels
}

# Build a clock tree by location
# Each group of 8 pins or fewer gets a buffer at its centre, and the buffers are grouped again, level by level,
# until no more than 8 remain on the driving net and the tree has the levels asked for. Every pin passes the
# same number of levels. Leaves are sg13g2_buf_8, the top level is top_master and the levels between are
# sg13g2_buf_16. The inputs of the top level are returned.
proc location_tree {iterms name top_master {levels 0} {leaf_master sg13g2_buf_8} {leaf_span 1e9}} {
    set level 0
    while {[llength $iterms] > 8 || $level < $levels} {
        set groups [location_groups $iterms 8 [expr {$level == 0 ? $leaf_span : 1e9}]]
        set top [expr {[llength $groups] <= 8 && $level + 1 >= $levels}]
        set master [expr {$top ? $top_master : $level == 0 ? $leaf_master : "sg13g2_buf_16"}]
        set iterms [lmap group $groups {
            [clock_buffer $master ${name}_$level $group [centroid $group]] findITerm A
        }]
        incr level
    }
    return $iterms
}

# Build the port trees
# Each port's cells stand in a compact fence beside its clock pin, so every group gets a tree of its own by
# location, straight from the mux: the capture registers, the other registers, the clock gates, and the
# registers behind each gate. The trees behind the gates all get the depth of the largest, so that they
# match by build. The registers of one gate spread over the whole fence, since the placer keeps the bits of
# all FIFO entries together, so each gate drives one strong buffer beside it, which its weak output could
# not do across the fence. The FIFO storage behind the gates is
# read only by the core clock, so its later arrival costs no more than a few hold delays on the record
# bits, while the capture registers pass the fewest levels.
set port_sinks {}
set port_tops {}
set port_gates {}
set port_units {}
foreach {name mux} [list dn $dn_mux up $up_mux] {
    set groups {}
    foreach iterm [net_loads [[$mux findITerm X] getNet]] {
        set inst [$iterm getInst]
        dict incr port_units [unit_of $inst]
        set data [$inst findITerm D]
        if {$data ne "NULL" && [fed_by_port $data]} {
            dict lappend groups capture $iterm
        } elseif {[$inst findITerm GCLK] ne "NULL"} {
            dict lappend groups gates $iterm
        } else {
            dict lappend groups registers $iterm
        }
    }
    if {![dict exists $groups capture]} {
        error "cts: no capture register found on the $name clock"
    }
    set gated {}
    if {[dict exists $groups gates]} {
        set gates [lmap iterm [dict get $groups gates] {$iterm getInst}]
        dict set port_gates $name $gates
        set depth [tcl::mathfunc::max {*}[lmap gate $gates {
            tree_levels [llength [net_loads [[$gate findITerm GCLK] getNet]]]
        }]]
        foreach gate $gates {
            set pins [net_loads [[$gate findITerm GCLK] getNet]]
            lappend gated {*}$pins
            set tops [location_tree $pins ${name}_gated sg13g2_buf_16 $depth]
            clock_buffer sg13g2_buf_16 ${name}_gate_drive $tops [center_of $gate]
        }
    }
    dict set port_sinks $name gated $gated
    dict for {kind members} $groups {
        if {$kind ne "gates"} {
            dict set port_sinks $name $kind $members
        }
        dict set port_tops $name $kind [location_tree $members ${name}_$kind sg13g2_buf_8]
        puts "cts: $name clock, [llength $members] clock pins of $kind"
    }

    # Drive the tops from a strong buffer beside the mux
    # The mux cell is weak, and the tops of all groups with their wires across the fence would slow its edge.
    clock_buffer sg13g2_buf_16 ${name}_root [net_loads [[$mux findITerm X] getNet]] [center_of $mux]
    puts "cts: $name clock, [llength [dict get $port_sinks $name gated]] clock pins behind gates"
}

# Group the SRAMs by unit
# Each group's columns bound a region of the strip, and the widest gap between two groups is the center region.
set sram_groups {}
foreach inst $macros {
    dict lappend sram_groups [unit_of $inst] $inst
}
set regions {}
dict for {unit insts} $sram_groups {
    set x1 [tcl::mathfunc::min {*}[lmap inst $insts {expr {[[$inst getBBox] xMin] / double($dbu)}}]]
    set x2 [tcl::mathfunc::max {*}[lmap inst $insts {expr {[[$inst getBBox] xMax] / double($dbu)}}]]
    lappend regions [list $unit $x1 $x2]
}
set regions [lsort -real -index 1 $regions]
set widest 0.0
for {set index 0} {$index < [llength $regions] - 1} {incr index} {
    set gap [expr {[lindex $regions $index+1 1] - [lindex $regions $index 2]}]
    if {$gap > $widest} {
        set widest $gap
        set center_index [expr {$index + 1}]
    }
}
set regions [linsert $regions $center_index \
    [list center [lindex $regions $center_index-1 2] [lindex $regions $center_index 1]]]
lset regions 0 1 [expr {[$core_box xMin] / double($dbu)}]
lset regions end 2 [expr {[$core_box xMax] / double($dbu)}]
set bounds {}
for {set index 0} {$index < [llength $regions] - 1} {incr index} {
    lappend bounds [expr {([lindex $regions $index 2] + [lindex $regions $index+1 1]) / 2}]
}
puts "cts: regions [join [lmap region $regions {format {%s %.0f-%.0f} {*}$region}] {, }]"

# Sort the core clock pins into taps
# The FIFO read sides are found as the units that a forwarded clock reaches too, and get taps of their own,
# as do the host output registers in their fence under the host pins. SRAM clock pins go to their channels,
# and every other pin to the region that holds it.
set core_root [[$core_mux findITerm X] getNet]
set core_units {}
foreach iterm [net_loads $core_root] {
    dict incr core_units [unit_of [$iterm getInst]]
}
set fifo_units {}
dict for {unit count} $port_units {
    if {[dict exists $core_units $unit] && [dict get $core_units $unit] >= 16} {
        lappend fifo_units $unit
    }
}
set tap_pins {}
set sram_pins {}
foreach iterm [net_loads $core_root] {
    set inst [$iterm getInst]
    set unit [unit_of $inst]
    if {[[$inst getMaster] isBlock]} {
        dict lappend sram_pins $unit $iterm
    } elseif {[$inst getGroup] ne "NULL" && [[$inst getGroup] getName] eq "host_out"} {
        dict lappend tap_pins host_out $iterm
    } elseif {$unit in $fifo_units} {
        dict lappend tap_pins $unit $iterm
    } else {
        lassign [center_of $inst] x y
        set index 0
        while {$index < [llength $bounds] && $x >= [lindex $bounds $index]} {
            incr index
        }
        dict lappend tap_pins [lindex $regions $index 0] $iterm
    }
}

# Build the SRAM channel buffers
# The clock pins of each channel (both macros of a facing pair) share one buffer at their middle.
set sram_channel_inputs {}
dict for {unit pins} $sram_pins {
    set pins [sort_by_x $pins]
    set channels {}
    set channel {}
    set last_x ""
    foreach iterm $pins {
        set x [lindex [center_of $iterm] 0]
        if {$last_x ne "" && $x - $last_x > 200.0} {
            lappend channels $channel
            set channel {}
        }
        lappend channel $iterm
        set last_x $x
    }
    lappend channels $channel
    set channel_inputs {}
    set index 0
    foreach channel $channels {
        if {[llength $channel] > 8} {
            error "cts: [llength $channel] SRAM clock pins in one channel of $unit"
        }
        lassign [centroid $channel] x y
        set buffer [clock_buffer $branch_buffer ${unit}_sram_channel$index $channel [list $x $y]]
        lappend channel_inputs [$buffer findITerm A]
        incr index
    }
    dict set sram_channel_inputs $unit $channel_inputs
    puts "cts: $unit SRAM clock, [llength $pins] pins in [llength $channels] channels"
}

# Build the taps
# Each region gets up to two taps in the band under the middle of its pins, one for the clock gates and one
# for the registers that no gate drives, so that either side can be delayed to meet the other. The host output
# tap stands in its fence, since its branch runs up the center region to it.
set taps {}
set tap_gates {}
dict for {name pins} $tap_pins {
    set groups {}
    foreach iterm $pins {
        dict lappend groups [expr {[[$iterm getInst] findITerm GCLK] ne "NULL" ? "gates" : "registers"}] $iterm
    }
    if {[dict exists $groups gates]} {
        dict set tap_gates $name [lmap iterm [dict get $groups gates] {$iterm getInst}]
    }
    dict for {kind members} $groups {
        lassign [centroid $members] x y
        if {$name ne "host_out"} {
            set y [expr {min($y, $spine_y)}]
        }
        dict set taps $name $kind [clock_buffer $tap_buffer core_tap_${name}_$kind $members [list $x $y]]
        puts [format "cts: tap %s %s at (%.0f, %.0f), %d clock pins" $name $kind $x $y [llength $members]]
    }
}

# Build the branches
# Every tap and every SRAM group hangs from a chain of its own that starts at the foot of the trunk, so
# that a chain ends at its tap even where the two taps of a region lie far apart. All chains have the same
# number of buffers, spread evenly along their run, so that the taps are balanced by construction and only
# their local trees differ. The SRAM chains end at the channel buffers and skip the tap and the local
# tree, which gives the SRAM clock its lead. Buffers at the foot feed the chains that run west and others
# those that run east, 8 chains at most each.
lassign [center_of $core_mux] root_x root_y
set branch_inputs {}
dict for {name kinds} $taps {
    dict for {kind buffer} $kinds {
        dict set branch_inputs ${name}_$kind [list [$buffer findITerm A]]
    }
}
dict for {unit inputs} $sram_channel_inputs {
    dict set branch_inputs ${unit}_sram $inputs
}
set longest 0.0
dict for {name inputs} $branch_inputs {
    set longest [expr {max($longest, abs([lindex [centroid $inputs] 0] - $root_x))}]
}
set branch_stages [expr {max(1, int(ceil($longest / $branch_step)))}]
puts "cts: $branch_stages buffers in each branch, longest run [format %.0f $longest] um"
set branch_heads {}
set side_heads {}
dict for {name inputs} $branch_inputs {
    set head [buffer_chain $branch_buffer core_branch_$name $inputs [list $root_x $spine_y] $branch_stages]
    dict set branch_heads $name $head
    dict lappend side_heads [expr {[lindex [centroid $inputs] 0] < $root_x ? "west" : "east"}] $head
}
set side_inputs {}
dict for {side heads} $side_heads {
    set offset [expr {$side eq "west" ? -5.0 : 5.0}]
    set count [llength $heads]
    set groups [expr {($count + 7) / 8}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $heads [expr {$group * $count / $groups}] [expr {($group + 1) * $count / $groups - 1}]]
        lappend side_inputs [[clock_buffer $trunk_buffer core_foot_$side $members \
            [list [expr {$root_x + $offset}] $spine_y]] findITerm A]
    }
}
if {[llength $side_inputs] > 8} {
    error "cts: [llength $side_inputs] foot buffers on the trunk, 8 allowed"
}

# Build the trunk
# The chain starts beside the mux and runs straight down to the spine, one buffer a step.
set trunk_stages [expr {max(1, int(ceil(($root_y - $spine_y) / $branch_step)))}]
buffer_chain $trunk_buffer core_trunk $side_inputs [list $root_x $root_y] $trunk_stages
puts "cts: trunk of $trunk_stages buffers from [format {(%.0f, %.0f)} $root_x $root_y] to the spine"

# Legalize the designed buffers
detailed_placement

# Find the nets of a clock network
# The walk goes through buffers, inverters and clock gates from a root net, and returns each net with its
# leaf pins (register, clock gate and macro clock pins).
proc clock_network {root} {
    set nets {}
    set leaves {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend nets $net
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                lappend queue [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
                continue
            }
            lappend leaves $iterm
            set gated [$inst findITerm GCLK]
            if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
                lappend queue [$gated getNet]
            }
        }
    }
    list $nets $leaves
}

# List the register and macro clock pins below a net
proc register_pins {root} {
    lassign [clock_network $root] nets leaves
    lmap iterm $leaves {
        if {[[$iterm getInst] findITerm GCLK] ne "NULL"} {
            continue
        }
        set iterm
    }
}

set port_gate_names {}
foreach gate [concat {*}[dict values $port_gates]] {
    dict set port_gate_names [$gate getName] 1
}

# Give the middle of the bounding box of some pins
proc box_middle {iterms} {
    set xs [lmap iterm $iterms {lindex [center_of $iterm] 0}]
    set ys [lmap iterm $iterms {lindex [center_of $iterm] 1}]
    list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
}

# Build a clock tree with a bounded span at each level
# As a tree by location, but each level groups within its own span, from the first of the list up, and every
# buffer stands at the middle of its group's bounding box, which keeps its farthest load nearest. A level that
# could be the last widens its span until it is, since a tree one level deeper than the others comes about
# 0.2 ns late at the slow corner and every tap would be padded to it. A level past the list has no bound.
# Leaves are sg13g2_buf_8 and the levels above sg13g2_buf_16. The top level's inputs are returned.
proc bounded_tree {iterms name spans} {
    set level 0
    while {[llength $iterms] > 8} {
        set span [expr {$level < [llength $spans] ? [lindex $spans $level] : 1e9}]
        set groups [location_groups $iterms 8 $span]
        while {$level > 0 && [llength $iterms] <= 64 && [llength $groups] > 8} {
            set span [expr {$span * 1.25}]
            set groups [location_groups $iterms 8 $span]
        }
        set master [expr {$level == 0 ? "sg13g2_buf_8" : "sg13g2_buf_16"}]
        set iterms [lmap group $groups {
            [clock_buffer $master ${name}_$level $group [box_middle $group]] findITerm A
        }]
        incr level
    }
    return $iterms
}

# Build the trees of wide gated groups
# A gate whose registers spread along the band, such as a rule's value and mask registers, would drive the
# tree builder's tree over that span from its weak output, and every tap would then be padded to that late
# tree. Such a group gets a tree balanced by construction, whose top buffer drives it from the middle of the
# group and is fed by the gate alone. With trees by location whose levels above the leaves reached across the
# whole group, registers of one gate 6 um apart were clocked 0.17 ns apart at the fast corner. Leaves keep
# sg13g2_buf_8 over 150 um of half perimeter at most, and a sg13g2_buf_8 drives two halves up to 200 um away.
set wide_gate_span 400.0
set wide_leaf_span 150.0
set wide_group_spans {600.0 1200.0}
set wide_gates {}
set wide_tops 0
foreach inst [$block getInsts] {
    set gated [$inst findITerm GCLK]
    if {$gated eq "NULL" || [$gated getNet] eq "NULL" || [dict exists $port_gate_names [$inst getName]]} {
        continue
    }
    set pins [net_loads [$gated getNet]]
    if {[llength $pins] <= 8} {
        continue
    }
    set xs [lmap iterm $pins {lindex [center_of [$iterm getInst]] 0}]
    set ys [lmap iterm $pins {lindex [center_of [$iterm getInst]] 1}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span > $wide_gate_span} {
        set tops [bounded_tree $pins core_gated [list $wide_leaf_span {*}$wide_group_spans]]
        clock_buffer sg13g2_buf_16 core_gate_drive $tops [center_of $inst]
        dict set wide_gates [$inst getName] 1
        incr wide_tops [llength $tops]
    }
}
puts "cts: [dict size $wide_gates] gated groups wider than $wide_gate_span um built with bounded spans, $wide_tops tops"

# Build the local trees
# The tree builder takes the tap nets of the core clock and the nets behind its clock gates, in that order,
# and the balancing below evens out what lies between them. The port trees stand already. Leaves hold 8
# pins at most, the fanout limit of every cell in the kit, and the slew aim at the slow corner keeps the
# clock pins near 0.13 ns at the typical one.
set tree_nets {}
dict for {name kinds} $taps {
    dict for {kind buffer} $kinds {
        lappend tree_nets [[$buffer findITerm X] getNet]
    }
}
set gated_nets {}
foreach inst [$block getInsts] {
    set gated [$inst findITerm GCLK]
    if {$gated ne "NULL" && [$gated getNet] ne "NULL" && ![dict exists $port_gate_names [$inst getName]]
        && ![dict exists $wide_gates [$inst getName]]} {
        lappend gated_nets [$gated getNet]
    }
}
clock_tree_synthesis -clk_nets [lmap net [concat $tree_nets $gated_nets] {$net getName}] \
    -sink_clustering_size 8 -max_slew 0.2 -max_skew 0.12 -apply_ndr none \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Split clock nets over the fanout limit
# The tree builder leaves the clock gates of a tap on one net, and a tree's root may drive more than 8
# subtrees. Such a net's pins are divided by x among as few buffers as the limit allows, in groups of
# equal size, so that every pin gets the same delay.
set split 0
foreach mux [list $core_mux $dn_mux $up_mux] {
    lassign [clock_network [[$mux findITerm X] getNet]] nets leaves
    foreach net $nets {
        set loads [sort_by_x [net_loads $net]]
        set count [llength $loads]
        if {$count <= 8} {
            continue
        }
        set groups [expr {($count + 7) / 8}]
        if {$groups > 8} {
            error "cts: [$net getName] has $count loads after the tree"
        }
        for {set group 0} {$group < $groups} {incr group} {
            set members [lrange $loads [expr {$group * $count / $groups}] [expr {($group + 1) * $count / $groups - 1}]]
            clock_buffer sg13g2_buf_8 clock_split $members [centroid $members]
        }
        incr split
    }
}
puts "cts: $split clock nets split for fanout"

# Measure the mean clock arrival at some pins
# Each pin counts midway between its early and late rise at the slow corner. Large groups are sampled.
proc mean_arrival {iterms} {
    set step [expr {max(1, [llength $iterms] / 200)}]
    set sum 0.0
    set count 0
    for {set index 0} {$index < [llength $iterms]} {incr index $step} {
        set pin [get_pins [[lindex $iterms $index] getName]]
        with_output_to_variable text {report_arrival -scene slow -digits 4 $pin}
        if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            set sum [expr {$sum + ($early + $late) / 2}]
            incr count
        }
    }
    if {!$count} {
        error "cts: no clock arrival at [[lindex $iterms 0] getName]"
    }
    expr {$sum / $count}
}

# Add delay in front of some pins
# Delay cells and buffers are chained, largest first, while the time at the slow corner is not yet made up.
# Each cell counts with about the most that it gives in a tree, so the chain falls short rather than over,
# and a later call adds to it. The chain stands beside the driver.
proc add_delay {loads time name {location ""}} {
    set added 0.0
    foreach {cell delay} {sg13g2_dlygate4sd3_1 0.75 sg13g2_dlygate4sd2_1 0.42 sg13g2_dlygate4sd1_1 0.33
        sg13g2_buf_2 0.16 sg13g2_buf_8 0.1} {
        while {$time - $added >= $delay} {
            set net [[lindex $loads 0] getNet]
            set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
            clock_buffer $cell $name $loads [expr {$location eq "" ? [center_of $driver] : $location}]
            set added [expr {$added + $delay}]
        }
    }
    return $added
}

# Pad the early parts of the wide gated trees
# Each top of a wide gated tree, and then each leaf, whose registers are clocked earlier than the mean of
# its group by more than the smallest delay gets delay up to that mean, beside its own buffer. Padding to the
# mean rather than the latest leaf keeps the group's mean, which the taps are balanced to, where the tree
# put it.
proc pad_wide_trees {gates} {
    set padded 0
    foreach level {top leaf} {
        estimate_parasitics -placement
        foreach gate $gates {
            set root [[[$::block findInst $gate] findITerm GCLK] getNet]
            set mean [mean_arrival [register_pins $root]]
            lassign [clock_network $root] nets leaves
            foreach net $nets {
                set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
                set name [$driver getName]
                if {!($level eq "top" ? [string match core_gated_* $name] && [string match core_gate_drive* \
                        [[lindex [lmap iterm [[[$driver findITerm A] getNet] getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0] getName]]
                        : [string match core_gated_0* $name])} {
                    continue
                }
                set early [expr {$mean - [mean_arrival [register_pins $net]]}]
                if {$early >= 0.1} {
                    add_delay [list [$driver findITerm A]] $early clock_pad_leaf [center_of $driver]
                    incr padded
                }
            }
        }
    }
    return $padded
}

# Balance the gated trees of a tap
# Every gated tree is delayed to the latest one, right behind its gate. The count of delays added is
# returned.
set balance_tolerance 0.07
proc balance_gates {gates} {
    set padded 0
    set gated_means {}
    foreach gate $gates {
        set net [[$gate findITerm GCLK] getNet]
        dict set gated_means $net [mean_arrival [register_pins $net]]
    }
    set latest [tcl::mathfunc::max {*}[dict values $gated_means]]
    dict for {net mean} $gated_means {
        if {$latest - $mean > $::balance_tolerance} {
            add_delay [net_loads $net] [expr {$latest - $mean}] clock_pad_gate
            incr padded
        }
    }
    return $padded
}

puts "cts: [pad_wide_trees [dict keys $wide_gates]] parts of wide gated trees delayed towards their means"

# Balance the taps
# The gated trees of each tap are balanced among themselves, and the branch heads of early taps are then
# delayed to the latest tap, at the foot of the trunk. Two more rounds take up what the cells' real delays
# left over.
foreach round {1 2 3} {
    estimate_parasitics -placement
    set padded 0
    dict for {name gates} $tap_gates {
        incr padded [balance_gates $gates]
    }
    puts "cts: round $round, $padded gated trees delayed"

    estimate_parasitics -placement
    set tap_means {}
    dict for {name kinds} $taps {
        dict for {kind buffer} $kinds {
            dict set tap_means ${name}_$kind [mean_arrival [register_pins [[$buffer findITerm X] getNet]]]
        }
    }
    set latest [tcl::mathfunc::max {*}[dict values $tap_means]]
    dict for {name mean} $tap_means {
        if {$latest - $mean > $balance_tolerance} {
            add_delay [list [dict get $branch_heads $name]] [expr {$latest - $mean}] clock_pad_branch
            puts [format "cts: round %d, tap %s delayed by %.2f ns" $round $name [expr {$latest - $mean}]]
        }
    }
}

# Find the registers around an SRAM
# They share a net with one of its signal pins, through buffers and delay cells.
proc sram_neighbors {macro} {
    set found {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
            continue
        }
        set queue [list $net]
        for {set hop 0} {$hop < 4 && [llength $queue]} {incr hop} {
            set next {}
            foreach net $queue {
                foreach other [$net getITerms] {
                    set inst [$other getInst]
                    if {$inst eq $macro} {
                        continue
                    }
                    set master [[$inst getMaster] getName]
                    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                        set pin [expr {[$other isInputSignal] ? "X" : "A"}]
                        lappend next [[$inst findITerm $pin] getNet]
                    } elseif {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"} {
                        dict set found [$inst findITerm CLK] 1
                    }
                }
            }
            set queue $next
        }
    }
    dict keys $found
}

# Set the SRAM clock lead
# The SRAM clock pins should lead the registers around them by about 0.5 ns. A group whose lead is larger
# gets delay at the head of its SRAM chain, and a smaller lead is reported, since the chain sets its bound.
set sram_lead 0.5
dict for {unit inputs} $sram_channel_inputs {
    set neighbors {}
    foreach macro [dict get $sram_groups $unit] {
        lappend neighbors {*}[sram_neighbors $macro]
    }
    set lead [expr {[mean_arrival $neighbors] - [mean_arrival [dict get $sram_pins $unit]]}]
    if {$lead - $sram_lead > $balance_tolerance} {
        add_delay [list [dict get $branch_heads ${unit}_sram]] [expr {$lead - $sram_lead}] clock_pad_sram
    }
    puts [format "cts: %s SRAM clock led its %d registers by %.2f ns before balancing" $unit [llength $neighbors] $lead]
}

# Hold each port's capture registers near the clock's mean arrival
# Sign-off holds every register on a port path within a window around the mean arrival of all registers of
# its clock, 3% of the period or 0.5 ns, whichever is more, in a design with macros (2% or 0.3 ns without).
# Every bit of delay in the capture subtree comes out of hold at the pins and adds to the insertion delay
# there, so the subtree is delayed only when it falls outside the window less a margin for routing, and
# then only to that edge, or by one sg13g2_buf_8 where less is needed, since no cell gives less. The shift
# of the mean that the delay itself causes is counted in.
set port_margin 0.1
set port_offset_floor 0.1
foreach name {dn up} {
    set period [get_property [get_clocks ${name}_fclk] period]
    set port_window [expr {([llength $macros] ? max(0.03 * $period, 0.5) : max(0.02 * $period, 0.3)) - $port_margin}]
    set capture_pins [dict get $port_sinks $name capture]
    set other_pins {}
    dict for {kind pins} [dict remove [dict get $port_sinks $name] capture] {
        lappend other_pins {*}$pins
    }
    set share [expr {[llength $capture_pins] / double([llength $capture_pins] + [llength $other_pins])}]
    set offset [expr {(1 - $share) * ([mean_arrival $other_pins] - [mean_arrival $capture_pins])}]
    puts [format "cts: %s clock, capture registers %.2f ns before the mean, window %.2f ns" $name $offset $port_window]
    if {abs($offset) <= $port_window} {
        continue
    }
    set time [expr {max($port_offset_floor, (abs($offset) - $port_window) / (1 - $share))}]
    if {$offset > 0} {
        add_delay [dict get $port_tops $name capture] $time clock_pad_$name
        puts [format "cts: %s clock, capture registers delayed by %.2f ns" $name $time]
    } else {
        add_delay [concat {*}[dict values [dict remove [dict get $port_tops $name] capture]]] $time clock_pad_$name
        puts [format "cts: %s clock, the other registers delayed by %.2f ns" $name $time]
    }
}

# Keep the trees as balanced
# The trees are legalized once, and their cells are then held in place and kept from timing repair, which
# would otherwise resize them, remove the delay that balances the branches, spend skew on setup, or move
# them in a later legalization.
detailed_placement
foreach mux [list $core_mux $dn_mux $up_mux] {
    lassign [clock_network [[$mux findITerm X] getNet]] nets leaves
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
                set_dont_touch [get_cells [$inst getName]]
                $inst setPlacementStatus FIRM
            }
        }
    }
}

# Keep the spare flops from repairs again
set spare_flops 0
foreach inst [$block getInsts] {
    if {[regexp {^spare_\w+_flop\d$} [$inst getName]]} {
        $inst setDoNotTouch 1
        incr spare_flops
    }
}
puts "cts: $spare_flops spare flops kept from repairs"

# Time the clocks as built
# The functional constraints replace those that setup read, since their port delays now count from the mean
# arrival at the registers. They are read as a mode of their own, so that scan shift can join them later.
set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair slew, load and setup
repair_design
repair_timing -setup -setup_margin 0.05
size_long_drivers $repair_drive_span

# Delay the SRAM inputs that miss hold
delay_sram_inputs $macros 0.1 cts

# Repair hold elsewhere
repair_hold 0.05

# Legalize the repairs
attach_pin_diodes cts
detailed_placement
check_placement -verbose

# Write the tree
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def

# Add scan shift
# Shift joins only for the reports, once its scenes have parasitics: repairs made against it here would pad the
# capture and host paths for scan_clk, which meets their registers late.
add_shift_scenes
estimate_parasitics -placement
read_shift_constraints
report_slack $reports/cts_slack.rpt

# Time the shift crossings into the FIFO read sides
# In shift the FIFO storage, clocked behind the port gates, launches into the read side's output registers on
# the core tree. A tree that clocks the read side late puts hold cells at the end of those paths, which also
# carry the FIFO read select, so the crossing's hold before repair is reported with the tree.
set report [open $reports/cts_shift_crossings.rpt w]
puts $report "| unit | scene | worst hold ns | start | end |"
puts $report "| --- | --- | --- | --- | --- |"
foreach unit {u_dn_fifo u_up_fifo} {
    foreach scene {shift_slow shift_fast} {
        set paths [find_timing_paths -path_delay min -scene $scene -from [get_cells $unit.storage_entry*] \
            -to [get_cells $unit.output_record*]]
        if {![llength $paths]} {
            error "cts: no shift path from the $unit storage to its output records"
        }
        set path [lindex $paths 0]
        set row [list $unit $scene [format %.3f [get_property $path slack]] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        puts $report "| [join $row { | }] |"
        puts "cts: shift crossing into the $unit read side at $scene, hold [lindex $row 2] ns"
    }
}
close $report

# Read the clock arrival and slew at one pin
# The arrival is midway between the early and the late rise, as the port budgets count it.
proc pin_clock {iterm corner} {
    set pin [get_pins [$iterm getName]]
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "cts: no clock arrival at [$iterm getName]"
    }
    with_output_to_variable text {report_slews -scenes $corner -digits 4 $pin}
    set slew [tcl::mathfunc::max {*}[regexp -all -inline {[0-9]+\.[0-9]+} $text]]
    list [expr {($early + $late) / 2}] $slew
}

# Sum up the arrivals at some pins
proc arrival_range {iterms corner} {
    set arrivals {}
    set slews {}
    foreach iterm $iterms {
        lassign [pin_clock $iterm $corner] arrival slew
        lappend arrivals $arrival
        lappend slews $slew
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    list $low [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $high [tcl::mathfunc::max {*}$slews]
}

# Write the clock report
# Insertion is the latest register arrival and skew the spread of arrivals among registers, each midway
# between early and late. The SRAM lead is the mean arrival of the registers around a group's SRAMs less
# that of their clock pins.
set core_registers [lmap iterm [register_pins [[$core_mux findITerm X] getNet]] {
    expr {[[[$iterm getInst] getMaster] isBlock] ? [continue] : $iterm}
}]
set rows {}
foreach corner {slow fast} {
    lassign [arrival_range $core_registers $corner] low mean high slew
    dict set rows "core_clk insertion ns" $corner $high
    dict set rows "core_clk mean arrival ns" $corner $mean
    dict set rows "core_clk skew among registers ns" $corner [expr {$high - $low}]
    set worst_slew $slew
    dict for {unit pins} $sram_pins {
        set neighbors {}
        foreach macro [dict get $sram_groups $unit] {
            lappend neighbors {*}[sram_neighbors $macro]
        }
        lassign [arrival_range $pins $corner] sram_low sram_mean sram_high slew
        set worst_slew [expr {max($worst_slew, $slew)}]
        dict set rows "$unit SRAM lead ns" $corner [expr {[lindex [arrival_range $neighbors $corner] 1] - $sram_mean}]
    }
    foreach name {dn up} {
        set capture [dict get $port_sinks $name capture]
        set all [concat {*}[dict values [dict get $port_sinks $name]]]
        lassign [arrival_range $capture $corner] capture_low capture_mean capture_high slew
        dict set rows "${name}_fclk capture insertion ns" $corner $capture_high
        dict set rows "${name}_fclk capture skew ns" $corner [expr {$capture_high - $capture_low}]
        lassign [arrival_range $all $corner] low mean high slew
        dict set rows "${name}_fclk insertion ns" $corner $high
        dict set rows "${name}_fclk mean arrival ns" $corner $mean
        dict set rows "${name}_fclk skew among registers ns" $corner [expr {$high - $low}]
        dict set rows "${name}_fclk capture distance from the mean ns" $corner \
            [expr {max($mean - $capture_low, $capture_high - $mean)}]
        set worst_slew [expr {max($worst_slew, $slew)}]
    }
    dict set rows "worst clock pin slew ns" $corner $worst_slew
}
set report [open $reports/cts_clocks.rpt w]
puts $report "| figure | slow | fast |"
puts $report "| --- | --- | --- |"
dict for {figure values} $rows {
    puts $report [format "| %s | %.3f | %.3f |" $figure [dict get $values slow] [dict get $values fast]]
}
close $report
print_report $reports/cts_clocks.rpt

# Write the spread inside each wide gated group
set report [open $reports/cts_wide_groups.rpt w]
puts $report "| gate | registers | slow earliest ns | slow mean ns | slow latest ns | fast earliest ns | fast latest ns |"
puts $report "| --- | --- | --- | --- | --- | --- | --- |"
set spreads {slow {} fast {}}
foreach gate [lsort [dict keys $wide_gates]] {
    set pins [register_pins [[[$block findInst $gate] findITerm GCLK] getNet]]
    set row [list $gate [llength $pins]]
    foreach corner {slow fast} {
        lassign [arrival_range $pins $corner] low mean high slew
        dict lappend spreads $corner [expr {$high - $low}]
        lappend row [format %.3f $low]
        if {$corner eq "slow"} {
            lappend row [format %.3f $mean]
        }
        lappend row [format %.3f $high]
    }
    puts $report "| [join $row { | }] |"
}
close $report
foreach corner {slow fast} {
    set sorted [lsort -real [dict get $spreads $corner]]
    puts [format "cts: wide gated groups at %s, spread median %.3f ns, worst %.3f ns" $corner \
        [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted end]]
}
