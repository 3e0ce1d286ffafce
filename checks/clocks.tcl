# Clock tree check

source [file join [file dirname [info script]] common.tcl]

# Targets
set skew_target 0.6
set insertion_target 3.0
set core_clock core_clk

# Record the clock-path slew limits that the constraints set
# set_max_transition is wrapped while the constraints are read, so that each limit is taken as the timer gets
# it, with its clocks already found.
set slew_limits [dict create]
rename set_max_transition timer_set_max_transition
proc set_max_transition {args} {
    set options [lsearch -all -inline -glob $args -*]
    set values [lsearch -all -inline -not -glob $args -*]
    if {"-clock_path" in $options} {
        set limit [lindex $values 0]
        foreach object [lindex $values 1] {
            set name [get_name $object]
            if {![dict exists $::slew_limits $name] || $limit < [dict get $::slew_limits $name]} {
                dict set ::slew_limits $name $limit
            }
        }
    }
    uplevel 1 [list timer_set_max_transition {*}$args]
}
set mode [check_setting CHECK_MODE]
read_timing
report_line "mode: $mode"
rename set_max_transition {}
rename timer_set_max_transition set_max_transition

# Measure the core clock
# Arrivals are late rising arrivals with the constraints' derates, and insertion counts from the clock pin.
# Skew is the spread of the registers' arrivals. The SRAM clock pins are kept apart, since they are clocked
# early by design, and their offset is the mean SRAM arrival less the mean register arrival.
if {[llength [get_clocks -quiet $core_clock]]} {
    set registers {}
    set srams {}
    foreach pin [all_registers -clock $core_clock -clock_pins -edge_triggered] {
        set cell [lindex [get_lib_cells */[get_name [get_property [get_property $pin instance] cell]]] 0]
        if {[get_property $cell is_clock_gate]} {
            continue
        }
        set arrival [lindex [rise_arrival $pin] 0]
        if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
            lappend srams [list [get_full_name $pin] $arrival]
        } else {
            lappend registers [list [get_full_name $pin] $arrival]
        }
    }
    if {![llength $registers] || ![llength $srams]} {
        error "cannot run: $core_clock reaches [llength $registers] registers and [llength $srams] SRAM clock pins"
    }
    set registers [lsort -real -index 1 $registers]
    set srams [lsort -real -index 1 $srams]
    set source [lindex [rise_arrival [get_ports $core_clock]] 0]
    set earliest [lindex $registers 0 1]
    set latest [lindex $registers end 1]
    set skew [expr {$latest - $earliest}]
    set insertion [expr {$latest - $source}]
    set register_mean [expr {[tcl::mathop::+ {*}[lmap entry $registers {lindex $entry 1}]] / [llength $registers]}]
    set sram_mean [expr {[tcl::mathop::+ {*}[lmap entry $srams {lindex $entry 1}]] / [llength $srams]}]
    set skew_verdict [expr {$skew <= $skew_target ? "met" : "over"}]
    set insertion_verdict [expr {$insertion <= $insertion_target ? "met" : "over"}]
    report_line "## $core_clock"
    report_table {figure value target} [list \
        [list registers [llength $registers] -] \
        [list "earliest register arrival ns" "[fixed $earliest 3] at [lindex $registers 0 0]" -] \
        [list "latest register arrival ns" "[fixed $latest 3] at [lindex $registers end 0]" -] \
        [list "mean register arrival ns" [fixed $register_mean 3] -] \
        [list "skew ns" [fixed $skew 3] "$skew_target, $skew_verdict"] \
        [list "insertion delay ns" [fixed $insertion 3] "$insertion_target, $insertion_verdict"] \
        [list "SRAM clock pins" [llength $srams] -] \
        [list "SRAM arrivals ns" "[fixed [lindex $srams 0 1] 3] to [fixed [lindex $srams end 1] 3]" -] \
        [list "SRAM clock offset ns" [fixed [expr {$sram_mean - $register_mean}] 3] -]]
    if {$skew_verdict == "over"} {
        report_miss "$core_clock skew [fixed $skew 3] ns, target $skew_target ns"
    }
    if {$insertion_verdict == "over"} {
        report_miss "$core_clock insertion delay [fixed $insertion 3] ns, target $insertion_target ns"
    }
}

# Measure the slew at every pin of each clock tree
# A tree runs from the clock's source pins through buffers, inverters, muxes and clock gates to the clock
# pins of registers and macros.
set rows {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins {}
    foreach pin [get_fanout -from [get_property $clock sources] -flat -trace_arcs all] {
        if {[sta::is_clock $pin]} {
            lappend pins $pin
        }
    }
    set limit [expr {[dict exists $slew_limits $name] ? [dict get $slew_limits $name] : ""}]
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {$limit != "" && $slew > $limit} {
            incr over
            if {$over <= 10} {
                report_line "$name: slew [fixed $slew 3] ns at [get_full_name $pin], limit $limit ns"
            }
        }
    }
    if {$over} {
        report_miss "$name: $over clock tree pins over the slew limit of $limit ns"
    }
    lappend rows [list $name [llength $pins] [fixed $worst 3] $worst_pin [expr {$limit == "" ? "none" : $limit}] \
        [expr {$limit == "" ? "-" : $over}]]
}
report_line "## Clock tree slew"
report_table {clock "tree pins" "worst slew ns" "worst pin" "limit ns" "pins over"} $rows
if {![dict size $slew_limits]} {
    report_line "The constraints of this mode set no clock-path slew limit, so the slews are reported without one."
}

check_finish check-clocks
