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
        if {$driver == "NULL" || ![regexp {^sg13g2_(buf|dlygate|tie)} [[$driver getMaster] getName]]} {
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

# Find the cell that drives a net
proc scan_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return "NULL"
}

# List the clock drivers above a net, nearest first
# The walk passes buffers, inverters and delay cells and stops after the first other driver, such as a clock
# gate or a mux. Paths are kept by net, since a tree's nets are shared by many registers.
proc scan_clock_drivers {net} {
    set key [$net getName]
    if {[dict exists $::scan_clock_paths $key]} {
        return [dict get $::scan_clock_paths $key]
    }
    set driver [scan_net_driver $net]
    set path {}
    if {$driver ne "NULL"} {
        set path [list $driver]
        set master [[$driver getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} $master] && [[$driver findITerm A] getNet] ne "NULL"} {
            lappend path {*}[scan_clock_drivers [[$driver findITerm A] getNet]]
        }
    }
    dict set ::scan_clock_paths $key $path
    return $path
}

# Give the centre of an instance in microns
proc scan_inst_point {inst} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Find the scan inputs and scan outputs that a net reaches
# Buffers, inverters and delay cells are passed, so repair buffers, inverter pairs and hold cells on a scan net
# are followed.
proc scan_net_reach {net} {
    set flops {}
    set ports {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend ports [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend flops $inst
            } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName] -> kind]} {
                set output [$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
                if {[$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    list $flops $ports
}

# Trace every chain from its scan input
# The result maps each chain number to its flops in order and the fault that stopped the trace, if any.
proc scan_trace_chains {} {
    set chains [dict create]
    for {set chain 0} {[$::block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
        set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
        set flops {}
        set seen [dict create]
        set fault ""
        while {$fault eq ""} {
            if {$net eq "NULL"} {
                set fault "the chain stops after [llength $flops] flops, at an open scan output"
                break
            }
            lassign [scan_net_reach $net] next ports
            if {[llength $next] == 0 && $ports eq [list "scan_out\[$chain\]"]} {
                break
            }
            set reached [concat [lmap inst $next {$inst getName}] $ports]
            if {![llength $reached]} {
                set fault "the chain stops after [llength $flops] flops, at [$net getName]"
                break
            }
            if {[llength $reached] > 1 || [llength $ports]} {
                set fault "the chain forks after [llength $flops] flops, to [join [lrange $reached 0 3] {, }]"
                break
            }
            set inst [lindex $next 0]
            if {[dict exists $seen $inst]} {
                set fault "[$inst getName] is reached twice"
                break
            }
            dict set seen $inst 1
            lappend flops $inst
            set net [[$inst findITerm Q] getNet]
        }
        dict set chains $chain [list $flops $fault]
    }
    if {![dict size $chains]} {
        error "scan order: no port scan_in\[0\]"
    }
    return $chains
}

# Find the wide gated groups
# A clock gate counts as wide when it takes one of the given clocks and the registers below it span more than
# the limit in half perimeter. The result maps each register of such a group to its clock drivers, from its
# leaf up to the gate.
proc scan_wide_groups {span_limit clocks} {
    set ::scan_clock_paths [dict create]
    array unset ::scan_sources
    set members [dict create]
    set paths [dict create]
    foreach inst [$::block getInsts] {
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [$inst findITerm GCLK] ne "NULL"} {
            continue
        }
        set path [scan_clock_drivers [$clock getNet]]
        set gate [lindex $path end]
        if {$gate eq "" || [$gate findITerm GCLK] eq "NULL"} {
            continue
        }
        dict lappend members $gate $inst
        dict set paths $inst $path
    }
    set wide [dict create]
    dict for {gate insts} $members {
        set points [lmap inst $insts {scan_inst_point $inst}]
        set xs [lmap point $points {lindex $point 0}]
        set ys [lmap point $points {lindex $point 1}]
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set sources [lmap source [scan_clock_sources [[$gate findITerm CLK] getNet]] {lindex $source 0}]
        if {$span > $span_limit && [llength [lmap clock $clocks {expr {$clock in $sources ? $clock : [continue]}}]]} {
            foreach inst $insts {
                dict set wide $inst [dict get $paths $inst]
            }
        }
    }
    return $wide
}

# Order the flops of one clock subtree
# Items are {inst x y path}, each path running from the gate down to the leaf. The items are split by their
# driver at one level, and each part is ordered at the level below, so the flops of one leaf come together and
# the leaves of one parent too. The part that holds the run's first flop goes first and the part of its last
# flop goes last, and the parts between are taken nearest first from where the run stands.
proc scan_order_subtree {items level point first last} {
    if {[llength $items] < 2} {
        return $items
    }
    set parts [dict create]
    set depth 0
    foreach item $items {
        set path [lindex $item 3]
        dict lappend parts [lindex $path $level] $item
        set depth [expr {max($depth, [llength $path])}]
    }

    # Walk one leaf's flops nearest first
    if {$level >= $depth} {
        set ordered {}
        while {[llength $items]} {
            set best 0
            set best_distance 1e12
            for {set index 0} {$index < [llength $items]} {incr index} {
                lassign [lindex $items $index] inst x y
                set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            set item [lindex $items $best]
            lappend ordered $item
            set point [lrange $item 1 2]
            set items [lreplace $items $best $best]
        }
        return $ordered
    }
    if {[dict size $parts] == 1} {
        return [scan_order_subtree $items [expr {$level + 1}] $point $first $last]
    }

    # Split a part that holds both the first and the last flop
    # Its items below the last flop's driver at the next level go to the end of the run, and the others to
    # the start, so the run leaves that part and comes back only once.
    set head [lindex $first $level]
    set tail [lindex $last $level]
    if {$head eq "" || ![dict exists $parts $head]} {
        set head ""
    }
    if {$tail eq "" || ![dict exists $parts $tail]} {
        set tail ""
    }
    set tail_items {}
    if {$head ne "" && $head eq $tail} {
        set head_items {}
        foreach item [dict get $parts $head] {
            if {[lindex $item 3 $level+1] eq [lindex $last $level+1]} {
                lappend tail_items $item
            } else {
                lappend head_items $item
            }
        }
        dict set parts $head $head_items
        if {![llength $head_items]} {
            dict unset parts $head
            set head ""
        }
    } elseif {$tail ne ""} {
        set tail_items [dict get $parts $tail]
        dict unset parts $tail
    }

    # Place the first and last parts, then the others by distance
    set ordered {}
    if {$head ne ""} {
        lappend ordered {*}[scan_order_subtree [dict get $parts $head] [expr {$level + 1}] $point $first {}]
        set point [lrange [lindex $ordered end] 1 2]
        dict unset parts $head
    }
    set rest $parts
    while {[dict size $rest]} {
        set best ""
        set best_distance 1e12
        lassign $point point_x point_y
        dict for {key part} $rest {
            foreach item $part {
                lassign $item inst x y
                set distance [expr {abs($x - $point_x) + abs($y - $point_y)}]
                if {$distance < $best_distance} {
                    set best $key
                    set best_distance $distance
                }
            }
        }
        lappend ordered {*}[scan_order_subtree [dict get $rest $best] [expr {$level + 1}] $point {} {}]
        set point [lrange [lindex $ordered end] 1 2]
        dict unset rest $best
    }
    if {[llength $tail_items]} {
        lappend ordered {*}[scan_order_subtree $tail_items [expr {$level + 1}] $point {} $last]
    }
    return $ordered
}

# Count a chain's hops across leaves and parents and its scan wire
# The leaf of a flop is the driver of its clock net and the parent the driver of the leaf's input. The wire is
# the half perimeter from each Q pin to the next SCD pin, in microns.
proc scan_chain_hops {flops} {
    set leaves 0
    set parents 0
    set wire 0.0
    for {set index 1} {$index < [llength $flops]} {incr index} {
        set previous [lindex $flops $index-1]
        set inst [lindex $flops $index]
        set previous_path [scan_clock_drivers [[$previous findITerm CLK] getNet]]
        set path [scan_clock_drivers [[$inst findITerm CLK] getNet]]
        if {[lindex $previous_path 0] ne [lindex $path 0]} {
            incr leaves
        }
        if {[lindex $previous_path 1] ne [lindex $path 1]} {
            incr parents
        }
        lassign [pin_point [$previous findITerm Q]] x0 y0
        lassign [pin_point [$inst findITerm SCD]] x1 y1
        set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    list $leaves $parents $wire
}

# Connect a flop's scan input to the Q pin of its new predecessor
# The Q pin's own net is taken, even where repair has buffered it, so no buffer lies between two neighbours.
# A kept flop or net is freed for the move and kept again.
proc scan_link {previous inst} {
    set scan_data [$inst findITerm SCD]
    set old [$scan_data getNet]
    set new [scan_output_net [$previous findITerm Q]]
    if {$old eq $new} {
        return "NULL"
    }
    set kept [$inst isDoNotTouch]
    set old_kept [expr {$old ne "NULL" && [$old isDoNotTouch]}]
    set new_kept [$new isDoNotTouch]
    $inst setDoNotTouch 0
    $new setDoNotTouch 0
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $scan_data disconnect
        $old setDoNotTouch $old_kept
    }
    $scan_data connect $new
    $new setDoNotTouch $new_kept
    $inst setDoNotTouch $kept
    return $old
}

# Check the chains against their trace before the order
# Every chain must keep its length, its ends and its flops, and every scan flop must still have its scan input
# on a chain. The faults are returned.
proc scan_check_chains {before} {
    set faults {}
    set after [scan_trace_chains]
    set chained 0
    dict for {chain trace} $before {
        lassign $trace flops fault
        lassign [dict get $after $chain] new_flops new_fault
        incr chained [llength $new_flops]
        if {$new_fault ne ""} {
            lappend faults "chain $chain: $new_fault"
            continue
        }
        if {[llength $new_flops] != [llength $flops]} {
            lappend faults "chain $chain: [llength $new_flops] flops, [llength $flops] before"
        }
        if {[lindex $new_flops 0] ne [lindex $flops 0] || [lindex $new_flops end] ne [lindex $flops end]} {
            lappend faults "chain $chain: ends [[lindex $new_flops 0] getName] and [[lindex $new_flops end] getName],\
                [[lindex $flops 0] getName] and [[lindex $flops end] getName] before"
        }
        if {[lsort $new_flops] ne [lsort $flops]} {
            lappend faults "chain $chain: holds other flops than before"
        }
    }
    set open 0
    set scan_flops 0
    foreach inst [$::block getInsts] {
        set scan_data [$inst findITerm SCD]
        if {$scan_data ne "NULL" && [$inst findITerm GCLK] eq "NULL"} {
            incr scan_flops
            if {[$scan_data getNet] eq "NULL"} {
                incr open
                set example [$inst getName]
            }
        }
    }
    if {$open} {
        lappend faults "$open scan flops with the scan input open, such as $example"
    }
    if {$chained != $scan_flops} {
        lappend faults "$chained of $scan_flops scan flops on the chains"
    }
    return $faults
}

# Order each chain's runs through wide gated groups by leaf
# A run is a stretch of consecutive flops below one wide gated group. Its first and last flops stay, and the
# flops between are ordered by their clock subtree, so neighbours share a leaf or a parent wherever the run
# allows. The trees are built after the stitch, so without this two neighbours of one gate often hang from
# different parents, and their skew then takes hold cells. Runs through a first synchronizer stage are left.
# The forwarded clocks' gates are left out by default, because their trees are built apart in the port fences.
proc scan_order_by_leaf {report_file {span_limit 400.0} {clocks core_clk}} {
    set before [scan_trace_chains]
    set wide [scan_wide_groups $span_limit $clocks]
    set first_pattern [join $::scan_sync_first |]
    set gates [dict create]
    dict for {inst path} $wide {
        dict set gates [lindex $path end] 1
    }
    puts "scan order: [dict size $gates] wide gated groups of [join $clocks {, }] with [dict size $wide] registers"

    # Find the runs and order them
    set rows {}
    set totals [dict create]
    set changed_nets {}
    dict for {chain trace} $before {
        lassign $trace flops fault
        if {$fault ne ""} {
            error "scan order: chain $chain: $fault"
        }
        lassign [scan_chain_hops $flops] leaves_before parents_before wire_before
        set groups [lmap inst $flops {expr {[dict exists $wide $inst] ? [lindex [dict get $wide $inst] end] : ""}}]
        set runs {}
        set start 0
        for {set index 1} {$index <= [llength $flops]} {incr index} {
            set group [lindex $groups $start]
            if {[lindex $groups $index] ne $group || $group eq ""} {
                if {$group ne "" && $index - $start >= 2} {
                    lappend runs [list $start [expr {$index - 1}]]
                }
                set start $index
            }
        }
        set reordered 0
        set run_hops 0
        set run_flops {}
        set new_flops $flops
        foreach run $runs {
            lassign $run start end
            set members [lrange $flops $start $end]
            lappend run_flops $members
            incr run_hops [expr {$end - $start}]
            if {[lsearch -regexp [lmap inst $members {$inst getName}] $first_pattern] >= 0} {
                continue
            }
            set items [lmap inst [lrange $members 1 end-1] {
                list $inst {*}[scan_inst_point $inst] [lreverse [dict get $wide $inst]]
            }]
            set first [lindex $members 0]
            set last [lindex $members end]
            set ordered [scan_order_subtree $items 0 [scan_inst_point $first] [lreverse [dict get $wide $first]] \
                [lreverse [dict get $wide $last]]]
            set order [concat [list $first] [lmap item $ordered {lindex $item 0}] [list $last]]
            if {$order eq $members} {
                continue
            }
            incr reordered
            set new_flops [lreplace $new_flops $start $end {*}$order]
        }
        set run_leaves_before 0
        set run_parents_before 0
        foreach members $run_flops {
            lassign [scan_chain_hops $members] leaves parents wire
            incr run_leaves_before $leaves
            incr run_parents_before $parents
        }

        # Connect the new order
        for {set index 1} {$index < [llength $new_flops]} {incr index} {
            set previous [lindex $new_flops $index-1]
            set inst [lindex $new_flops $index]
            if {$inst eq [lindex $flops $index] && $previous eq [lindex $flops $index-1]} {
                continue
            }
            set old [scan_link $previous $inst]
            if {$old ne "NULL"} {
                lappend changed_nets [$old getName]
            }
        }

        # Count the hops again
        set run_leaves 0
        set run_parents 0
        foreach run $runs {
            lassign $run start end
            lassign [scan_chain_hops [lrange $new_flops $start $end]] leaves parents wire
            incr run_leaves $leaves
            incr run_parents $parents
        }
        lassign [scan_chain_hops $new_flops] leaves_after parents_after wire_after
        set row [list $chain [llength $flops] [llength $runs] $reordered $run_hops $run_leaves_before $run_leaves \
            $run_parents_before $run_parents $leaves_before $leaves_after $parents_before $parents_after \
            $wire_before $wire_after]
        lappend rows $row
        foreach name {flops runs reordered run_hops run_leaves_before run_leaves run_parents_before run_parents \
            leaves_before leaves_after parents_before parents_after wire_before wire_after} value [lrange $row 1 end] {
            dict set totals $name [expr {([dict exists $totals $name] ? [dict get $totals $name] : 0) + $value}]
        }
        puts "scan order: chain $chain, [llength $runs] runs, $reordered reordered,\
            hops across leaves in runs $run_leaves_before to $run_leaves"
    }

    # Take away buffers left driving nothing
    set removed [llength [$::block getInsts]]
    foreach name [lsort -unique $changed_nets] {
        set net [$::block findNet $name]
        if {$net ne "NULL"} {
            scan_remove_dangling $net
        }
    }
    set removed [expr {$removed - [llength [$::block getInsts]]}]

    # Write the report
    set report [open $report_file w]
    puts $report "| chain | flops | runs | reordered | run hops | across leaves in runs | across parents in runs\
        | across leaves | across parents | scan wire um |"
    puts $report "| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |"
    foreach row [concat $rows [list [list all {*}[dict values $totals]]]] {
        lassign $row chain flops runs reordered run_hops run_leaves_before run_leaves run_parents_before run_parents \
            leaves_before leaves_after parents_before parents_after wire_before wire_after
        puts $report [format "| %s | %d | %d | %d | %d | %d to %d | %d to %d | %d to %d | %d to %d | %.0f to %.0f |" \
            $chain $flops $runs $reordered $run_hops $run_leaves_before $run_leaves $run_parents_before $run_parents \
            $leaves_before $leaves_after $parents_before $parents_after $wire_before $wire_after]
    }
    puts $report ""
    puts $report "Hops are counted before and after the order. A run holds 2 flops or more of one wide gated group."
    puts $report "[dict size $gates] wide gated groups of [join $clocks {, }] over $span_limit um,\
        [dict size $wide] registers"
    puts $report "$removed buffers left driving nothing removed"

    # Check the chains
    set faults [scan_check_chains $before]
    foreach fault $faults {
        puts $report "fault: $fault"
    }
    puts $report "check: [expr {[llength $faults] ? "FAIL" : "PASS"}]"
    close $report
    set report [open $report_file]
    puts [read $report]
    close $report
    if {[llength $faults]} {
        error "scan order: [llength $faults] faults after the order, such as [lindex $faults 0]"
    }
}
