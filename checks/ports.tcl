# Capture port timing check

source [file join [file dirname [info script]] common.tcl]

# Budgets
set skew_budget 0.3
set insertion_budget 1.0
set capture_ports {
    dn dn_fclk {dn_data[*] dn_valid dn_last}
    up up_fclk {up_data[*] up_valid up_last}
}

# Time the design
read_timing

# Find the registers that a port feeds through buffers alone
# The result holds the register instances and, apart, the cells that are neither buffer nor register.
# Antenna diodes on the way are passed over.
proc capture_registers {net} {
    set registers {}
    set logic {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] getType] == "CORE_ANTENNACELL"} {
                continue
            }
            set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
            if {$cell != "" && [get_property $cell is_sequential]} {
                lappend registers [list $inst [[$iterm getMTerm] getName]]
            } elseif {[passes_data [$inst getMaster]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } else {
                lappend logic [$inst getName]
            }
        }
    }
    return [list $registers $logic]
}

# Report each capture register and each port against its budget
set summary {}
foreach {side clock_port patterns} $capture_ports {
    set clock_pin [get_ports $clock_port]
    set source_arrival [lindex [rise_arrival $clock_pin] 0]
    set rows {}
    set arrivals {}
    set worst_setup 1e9
    set worst_hold 1e9
    set loads {}
    set setup_misses 0
    set hold_misses 0
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            set name [get_full_name $port]
            set bterm [$block findBTerm $name]
            if {$bterm == "NULL" || [$bterm getNet] == "NULL"} {
                report_miss "port $name is not connected"
                continue
            }
            lassign [capture_registers [$bterm getNet]] registers logic
            if {[llength $logic]} {
                report_miss "port $name feeds logic ahead of its registers ([lindex $logic 0])"
            }
            if {![llength $registers]} {
                report_miss "port $name reaches no register"
                continue
            }
            foreach register $registers {
                lassign $register inst pin_name
                set register_name [timer_name [$inst getName]]
                set data [get_pins "$register_name/$pin_name"]
                set clock [get_pins "$register_name/CLK"]
                set setup [get_property $data slack_max]
                set hold [get_property $data slack_min]
                lassign [rise_arrival $clock] late early
                set clock_net [[$inst findITerm CLK] getNet]
                lappend loads [llength [$clock_net getITerms]]
                lappend arrivals $late
                set worst_setup [expr {min($worst_setup, $setup)}]
                set worst_hold [expr {min($worst_hold, $hold)}]
                lappend rows [list $name $register_name [fixed $setup 3] [fixed $hold 3] \
                    [fixed [expr {$late - $source_arrival}] 3]]
                if {$setup < 0.0} {
                    incr setup_misses
                }
                if {$hold < 0.0} {
                    incr hold_misses
                }
            }
        }
    }
    if {![llength $rows]} {
        error "cannot run: no capture register found for the $side port"
    }

    # Refuse a design without a clock tree
    # A leaf of the tree drives a few registers. One net that drives far more means that the arrivals are
    # those of a bare net.
    set widest [tcl::mathfunc::max {*}$loads]
    if {$widest > 32} {
        error "cannot run: a clock net drives $widest capture register pins, so the design has no clock tree"
    }

    report_line "## $side port, $clock_port, [llength $rows] capture registers"
    report_table {port register "setup ns" "hold ns" "clock insertion ns"} $rows
    if {$setup_misses} {
        report_miss "$side port: $setup_misses capture registers with negative setup slack, worst [fixed $worst_setup 3] ns"
    }
    if {$hold_misses} {
        report_miss "$side port: $hold_misses capture registers with negative hold slack, worst [fixed $worst_hold 3] ns"
    }
    set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    set insertion [expr {[tcl::mathfunc::max {*}$arrivals] - $source_arrival}]
    set skew_verdict [expr {$skew <= $skew_budget ? "met" : "over"}]
    set insertion_verdict [expr {$insertion <= $insertion_budget ? "met" : "over"}]
    if {$skew_verdict == "over"} {
        report_miss "$side capture register skew [fixed $skew 3] ns, budget $skew_budget ns"
    }
    if {$insertion_verdict == "over"} {
        report_miss "$side clock insertion delay [fixed $insertion 3] ns, budget $insertion_budget ns"
    }
    lappend summary [list $side [llength $rows] [fixed $worst_setup 3] [fixed $worst_hold 3] \
        "[fixed $skew 3] $skew_verdict" "[fixed $insertion 3] $insertion_verdict"]
}

# Summarize the ports
# Arrivals are late rising arrivals with the constraints' derates. Insertion counts from the clock pin, so the
# input driver's own delay is left out.
report_line "## Ports against the budget of $skew_budget ns skew and $insertion_budget ns insertion delay"
report_table {port registers "worst setup ns" "worst hold ns" "skew ns" "insertion ns"} $summary

check_finish check-ports
