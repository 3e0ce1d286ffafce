# Scan swap and stitch

# Find the net of a port, making one if the port has none
proc scan_port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm == "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net == "NULL"} {
        set net [odb::dbNet_create $::block "scan_port_$name"]
        $bterm connect $net
    }
    return $net
}

# Find the net on an output pin, making one if the pin has none
proc scan_output_net {iterm} {
    set net [$iterm getNet]
    if {$net == "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create $::block "scan_[$inst getName]_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

# Remove buffers and tie cells that drive nothing
proc scan_remove_dangling {net} {
    while {$net != "NULL" && [llength [$net getBTerms]] == 0} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver == "NULL" || ![regexp {^sg13g2_(buf|tie)} [[$driver getMaster] getName]]} {
            return
        }
        set next "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set next [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

# Swap every flop for its scan twin
# A scan twin has the pins of its flop plus SCD and SCE, so each flop is made anew under its own name with its
# connections, and SCE joins scan_en. SCD stays open until the chains are stitched.
proc scan_swap {} {
    set db [ord::get_db]
    set enable [scan_port_net scan_en]
    set swapped 0
    foreach inst [$::block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![dict exists $::scan_twins $master_name]} {
            continue
        }
        set twin [$db findMaster [dict get $::scan_twins $master_name]]
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] != "NULL"} {
                lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $::block $twin $name]
        foreach {pin net} $connections {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SCE] connect $enable
        incr swapped
    }

    # Join the test enable of inferred clock gates to scan_en
    # Synthesis ties SCE low on the clock gates that it adds, which would stop their registers in shift.
    set gates 0
    set rejoined 0
    foreach inst [$::block getInsts] {
        set test_enable [$inst findITerm SCE]
        if {$test_enable == "NULL" || [$inst findITerm GCLK] == "NULL"} {
            continue
        }
        incr gates
        set net [$test_enable getNet]
        if {$net != $enable} {
            $test_enable disconnect
            $test_enable connect $enable
            scan_remove_dangling $net
            incr rejoined
        }
    }
    puts "scan: $swapped flops swapped for scan flops, $rejoined of $gates clock gates joined to scan_en"
}

# Trace a clock net back to the ports that reach it
# Buffers and inverters pass their input, a clock gate its CLK and a clock mux both data inputs. The result
# lists each port with the number of inversions on the way.
proc scan_clock_sources {net} {
    set key [$net getName]
    if {[info exists ::scan_sources($key)]} {
        return $::scan_sources($key)
    }
    set sources {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] == "INPUT"} {
            lappend sources [list [$bterm getName] 0]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        set inverting [string match sg13g2_inv_* $master_name]
        if {[$inst findITerm GCLK] != "NULL"} {
            set inputs [list [$inst findITerm CLK]]
        } elseif {[$inst findITerm A0] != "NULL" && [$inst findITerm A1] != "NULL"} {
            set inputs [list [$inst findITerm A0] [$inst findITerm A1]]
        } else {
            set inputs {}
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend inputs $input
                }
            }
        }
        foreach input $inputs {
            if {[$input getNet] == "NULL"} {
                continue
            }
            foreach source [scan_clock_sources [$input getNet]] {
                lappend sources [list [lindex $source 0] [expr {[lindex $source 1] + $inverting}]]
            }
        }
    }
    set ::scan_sources($key) [lsort -unique $sources]
    return $::scan_sources($key)
}

# Order units along a snake through one chain's area
# Bands run east and west in turn from the north edge down. The band height balances the east-west runs
# against the zigzag inside a band.
proc scan_snake {units} {
    if {[llength $units] < 2} {
        return $units
    }
    set xs [lmap unit $units {lindex $unit 1}]
    set ys [lmap unit $units {lindex $unit 2}]
    set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set band [expr {max($::scan_snake_band, sqrt(3.0 * $width * $height / [llength $units]))}]
    set top [tcl::mathfunc::max {*}$ys]
    set keyed {}
    foreach unit $units {
        lassign $unit flops x y
        set row [expr {int(($top - $y) / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $unit]
    }
    return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}

# Stitch the chains by location
# Each domain's flops are cut into chains by x, a first synchronizer stage travels with the stage that it
# feeds, and each chain is ordered along a snake.
proc scan_stitch {report_file} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    array unset ::scan_sources

    # Collect the scan flops by domain
    set flops {}
    foreach inst [$::block getInsts] {
        if {[$inst findITerm SCD] == "NULL" || [$inst findITerm GCLK] != "NULL"} {
            continue
        }
        set clock_net [[$inst findITerm CLK] getNet]
        set sources {}
        foreach source [scan_clock_sources $clock_net] {
            lassign $source port inversions
            if {$port != $::scan_test_clock} {
                lappend sources $port
            }
            if {$inversions % 2} {
                error "scan: [$inst getName] is clocked on the falling edge"
            }
        }
        set sources [lsort -unique $sources]
        if {[llength $sources] != 1 || ![dict exists $::scan_domains [lindex $sources 0]]} {
            error "scan: [$inst getName] has clock sources {$sources}"
        }
        dict lappend flops [lindex $sources 0] $inst
    }

    # Pair first synchronizer stages with their second stage
    set first_pattern [join $::scan_sync_first |]
    set follower [dict create]
    set firsts 0
    dict for {domain insts} $flops {
        set by_data [dict create]
        foreach inst $insts {
            set data [[$inst findITerm D] getNet]
            if {$data != "NULL"} {
                dict lappend by_data [$data getName] $inst
            }
        }
        foreach inst $insts {
            if {![regexp $first_pattern [$inst getName]]} {
                continue
            }
            incr firsts
            set output [[$inst findITerm Q] getNet]
            if {$output == "NULL" || ![dict exists $by_data [$output getName]]} {
                error "scan: first synchronizer stage [$inst getName] feeds no flop of its domain"
            }
            dict set follower $inst [lindex [dict get $by_data [$output getName]] 0]
        }
    }
    set followers [dict values $follower]

    # Build the chains of each domain
    set report [open $report_file w]
    puts $report "| chain | domain | flops | first | last |"
    puts $report "| --- | --- | --- | --- | --- |"
    set stitched 0
    dict for {domain range} $::scan_domains {
        if {![dict exists $flops $domain]} {
            error "scan: no flop in domain $domain"
        }
        lassign $range first_chain last_chain
        set chain_count [expr {$last_chain - $first_chain + 1}]

        # Make units of one flop, or of a first stage and its follower
        set units {}
        foreach inst [dict get $flops $domain] {
            if {$inst in $followers} {
                continue
            }
            set members [list $inst]
            if {[dict exists $follower $inst]} {
                lappend members [dict get $follower $inst]
            }
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            lappend units [list $members $x $y]
        }

        # Cut the domain into chains of equal length by x
        set units [lsort -real -index 1 $units]
        set total [llength [dict get $flops $domain]]
        set chains {}
        set chain {}
        set count 0
        set chain_index 1
        foreach unit $units {
            lappend chain $unit
            incr count [llength [lindex $unit 0]]
            if {$count >= $chain_index * $total / double($chain_count) && $chain_index < $chain_count} {
                lappend chains $chain
                set chain {}
                incr chain_index
            }
        }
        lappend chains $chain

        # Order and connect each chain
        set chain_number $first_chain
        foreach chain $chains {
            set ordered [scan_snake $chain]

            # Keep port registers, lone first stages and registers without a reset off the chain's end
            # A register without a reset, such as a FIFO word, would leave its scan output unknown after reset.
            for {set index [expr {[llength $ordered] - 1}]} {$index > 0} {incr index -1} {
                set last [lindex $ordered $index 0 end]
                set output [[$last findITerm Q] getNet]
                if {![regexp $first_pattern [$last getName]] && ($output == "NULL" || [llength [$output getBTerms]] == 0)
                    && [scan_has_reset $last]} {
                    break
                }
            }
            set ordered [concat [lrange $ordered 0 [expr {$index - 1}]] [lrange $ordered [expr {$index + 1}] end] \
                [list [lindex $ordered $index]]]
            set chain_flops [concat {*}[lmap unit $ordered {lindex $unit 0}]]

            set previous [scan_port_net "scan_in\[$chain_number\]"]
            foreach inst $chain_flops {
                set scan_data [$inst findITerm SCD]
                if {[$scan_data getNet] != "NULL"} {
                    $scan_data disconnect
                }
                $scan_data connect $previous
                set previous [scan_output_net [$inst findITerm Q]]
            }
            set port [$::block findBTerm "scan_out\[$chain_number\]"]
            set old_net [$port getNet]
            if {$old_net != "NULL"} {
                $port disconnect
                scan_remove_dangling $old_net
            }
            $port connect $previous

            set last [lindex $chain_flops end]
            if {[regexp $first_pattern [$last getName]]} {
                error "scan: chain $chain_number ends on first stage [$last getName]"
            }
            set first_name [string map {\\ {}} [[lindex $chain_flops 0] getName]]
            set last_name [string map {\\ {}} [$last getName]]
            puts $report "| $chain_number | $domain | [llength $chain_flops] | $first_name | $last_name |"
            incr stitched [llength $chain_flops]
            incr chain_number
        }
    }
    close $report
    puts "scan: $stitched flops in [dict size $::scan_domains] domains, $firsts first synchronizer stages kept off the chain ends"
    set report [open $report_file]
    puts [read $report]
    close $report
}

# Tell whether a register's clear is driven by logic rather than tied off
proc scan_has_reset {inst} {
    set clear [$inst findITerm RESET_B]
    if {$clear == "NULL" || [$clear getNet] == "NULL"} {
        return 0
    }
    foreach iterm [[$clear getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

# Give the centre of a pin in microns
proc pin_point {iterm} {
    set box [$iterm getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Split pins into a number of compact groups
# Each cut parts a group across its longer side in proportion to the groups wanted on either side. A group that
# still spreads wider than the given span is cut in two again.
proc split_groups {items count {max_span 1e9}} {
    if {[llength $items] < 2} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$count <= 1} {
        if {max($width, $height) <= $max_span} {
            return [list $items]
        }
        set count 2
    }
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $index $items]
    set first_count [expr {$count / 2}]
    set cut [expr {[llength $sorted] * $first_count / $count}]
    return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $first_count $max_span] \
        [split_groups [lrange $sorted $cut end] [expr {$count - $first_count}] $max_span]]
}

# Give the centre of a group of items in microns
proc group_centre {items} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    return [list [expr {[::tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[::tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Make a placed buffer that drives a new net
proc tree_buffer {cell name x y} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $cell] "${name}_buffer"]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $::block $name]
    [$buffer findITerm X] connect $net
    lappend ::tree_nets $name
    return [list $buffer $net]
}

# Build one level of a buffer tree
# Items are {iterm x y}. They are cut into groups of eight at most, and into more groups where the items spread
# wider than the longest span that one buffer drives. Each group gets a buffer at its centre, whose input is
# returned as an item for the level above.
proc tree_level {items name} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set spread [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set count [expr {max(([llength $items] + 7) / 8, int(ceil($spread / $::tree_max_span)))}]
    set count [expr {min($count, max(1, [llength $items] - 1))}]
    set groups [split_groups $items $count $::tree_max_span]
    if {[llength $groups] >= [llength $items]} {
        set groups [split_groups $items $count]
    }
    set parents {}
    foreach group $groups {
        set xs [lmap item $group {lindex $item 1}]
        set ys [lmap item $group {lindex $item 2}]
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set cell [expr {$span < 150.0 ? "sg13g2_buf_2" : ($span < 800.0 ? "sg13g2_buf_8" : "sg13g2_buf_16")}]
        lassign [group_centre $group] x y
        lassign [tree_buffer $cell "${name}_[incr ::tree_count]" $x $y] buffer net
        foreach item $group {
            set iterm [lindex $item 0]
            $iterm disconnect
            $iterm connect $net
        }
        lappend parents [list [$buffer findITerm A] $x $y]
    }
    return $parents
}

# Build a buffer tree by location on a net
# Levels are added until one buffer at the top drives the whole tree, so every load sits a few buffers from the
# driver with eight loads or fewer on each net. The tree is kept from repairs so that timing-driven buffering does
# not string it into long chains. The result gives the loads, the buffers and the depth in buffers.
proc buffer_tree {net name} {
    unset_dont_touch [get_nets [$net getName]]
    set ::tree_count 0
    set ::tree_nets [list [$net getName]]
    set items {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend items [list $iterm {*}[pin_point $iterm]]
        }
    }
    set depth 0
    set top $items
    while {[llength $top] > 1 || $depth == 0} {
        set top [tree_level $top $name]
        incr depth
    }
    [lindex $top 0 0] connect $net

    # Move the top buffer beside the driver
    # The net from the driver is then short, and the strong top buffer drives the long wires of the level below.
    set driver_point {}
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set driver_point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set box [[$iterm getInst] getBBox]
            set driver_point [list [$box xMin] [$box yMin]]
        }
    }
    if {[llength $driver_point]} {
        [[lindex $top 0 0] getInst] setLocation {*}$driver_point
    }
    set_dont_touch [get_nets $::tree_nets]
    return [list [llength $items] $::tree_count $depth]
}

# Take a buffer tree down to its loads
# The buffers and nets that buffer_tree made under the name are removed, and their loads return to the net.
proc remove_tree {net name} {
    set nets [list $net]
    set buffers {}
    set loads {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp "^${name}_\\d+_buffer\$" [$inst getName]]} {
                lappend buffers $inst
                lappend nets [[$inst findITerm X] getNet]
            } else {
                lappend loads $iterm
            }
        }
    }
    if {![llength $buffers]} {
        return
    }
    unset_dont_touch [get_nets [lmap tree_net $nets {$tree_net getName}]]
    unset_dont_touch [get_cells [lmap buffer $buffers {$buffer getName}]]
    foreach buffer $buffers {
        set output [[$buffer findITerm X] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
}

# Build the scan enable tree
proc scan_enable_tree {} {
    set tree [buffer_tree [scan_port_net scan_en] scan_enable]
    lassign $tree pins buffers depth
    puts "scan: scan_en tree of $buffers buffers over $pins pins, $depth deep"
    return $tree
}
