# Integrator's timing against the flat layout

source [file join [file dirname [info script]] .. common.tcl]
package require json

# Limits
# A capture port must agree with check-ports within 50 ps, since both read the parasitics that the views were
# written from. The sign-off figures come from sign-off's own extraction and count the host and tester
# budgets from a register inside the block, so their differences are listed with the known part worked out,
# and those over 2% of the period are marked.
set notable 0.05
set marked 0.16
set early_derate 0.95
set late_derate 1.05
set modes {func shift}
set corners {slow fast}
set signoff_corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
set view_files {ste.gds ste.lef ste.v ste.sdc ste_shift.sdc ste_slow.lib ste_fast.lib ste_shift_slow.lib
    ste_shift_fast.lib}
set sections [check_setting VIEWS_SECTIONS]
set views [check_setting VIEWS_FOLDER]

# Arcs that the interface asks of each mode
# Each entry is a pattern of pins, the arc's role and its related pin.
set expected_arcs {
    func {
        {^dn_(data\[[0-9]+\]|valid|last)$} {setup hold} dn_fclk
        {^up_(data\[[0-9]+\]|valid|last)$} {setup hold} up_fclk
        {^(host_in_data\[[0-9]+\]|host_in_valid|host_out_ready)$} {setup hold} core_clk
        {^(host_out_data\[[0-9]+\]|host_out_valid|host_in_ready)$} Reg_Clk_to_Q core_clk
        {^(core_rst_n|dn_rst_n)$} recovery core_clk
        {^(core_rst_n|dn_rst_n)$} recovery dn_fclk
        {^(core_rst_n|up_rst_n)$} recovery up_fclk
        {^(host_in_ready|host_out_valid)$} clear core_rst_n
        {^(core_clk|dn_fclk|up_fclk)$} {min_clock_tree_path max_clock_tree_path} -
    }
    shift {
        {^(scan_in\[[0-9]+\]|dn_data\[[0-9]+\]|dn_valid|dn_last|up_data\[[0-9]+\]|up_valid|up_last)$} {setup hold} scan_clk
        {^(host_in_data\[[0-9]+\]|host_in_valid|host_out_ready)$} {setup hold} scan_clk
        {^(scan_out\[[0-9]+\]|host_out_data\[[0-9]+\]|host_out_valid|host_in_ready)$} Reg_Clk_to_Q scan_clk
        {^scan_en$} {setup hold} scan_clk
        {^scan_clk$} {min_clock_tree_path max_clock_tree_path} -
    }
}
set capture_pattern {^(dn|up)_(data\[[0-9]+\]|valid|last)$}
set reset_pattern {^(core|dn|up)_rst_n$}

# Name a port's group
proc port_group {name} {
    regsub {\[[0-9]+\]} $name {[*]} group
    return $group
}

# Give a slack or a dash
proc shown {value} {
    if {$value eq ""} {
        return -
    }
    return [fixed $value 3]
}

# List the views
report_line "## Views"
report_line "folder: $views"
set rows {}
foreach name $view_files {
    set path [file join $views $name]
    if {[file isfile $path]} {
        lappend rows [list $name [file size $path]]
    } else {
        lappend rows [list $name missing]
        report_miss "missing view $path"
    }
}
report_table {file bytes} $rows

# Check that the flat figures are of the same layout
# make compares the views' GDS with the final one and the check-ports reports with the final database.
set layout [check_setting VIEWS_LAYOUT]
switch -- $layout {
    same {
        report_line "The views' GDS is the final layout's, and the check-ports reports are newer than its database."
    }
    default {
        report_miss "the views are not those of the final layout whose flat figures they are compared with ($layout)"
    }
}
report_line

# Read the placement and antenna sections
# Their misses are counted again here.
foreach {name heading label} {place.rpt "## Placement" placement antenna.rpt "## Antenna areas" "antenna areas"} {
    set path [file join $sections $name]
    if {![file isfile $path]} {
        report_miss "missing section: $label ($path)"
        continue
    }
    set file [open $path]
    set lines [split [string trimright [read $file] "\n"] "\n"]
    close $file
    if {[lindex $lines 0] ne $heading} {
        report_miss "$label section does not begin with its heading"
    }
    foreach line $lines {
        if {[string match "MISS: *" $line]} {
            report_miss [string range $line 6 end]
        } else {
            report_line $line
        }
    }
    report_line
}

# Read the integrator's timing of each mode and corner
# int holds {mode corner port} -> {setup hold direction}, and arcs, widths, latency, neighbour, bound,
# unbudgeted, assertions and enable the other lines.
set int {}
set assertions {}
set enable {}
set arcs {}
set widths {}
set latency {}
set neighbour {}
set bounds {}
set unbudgeted {}
set ports {}
set loaded {}
foreach mode $modes {
    foreach corner $corners {
        set path [file join $sections ${mode}_$corner.tsv]
        if {![file isfile $path]} {
            report_miss "missing section: timing of $mode at $corner ($path)"
            continue
        }
        set file [open $path]
        set ended 0
        while {[gets $file line] >= 0} {
            set fields [split $line "\t"]
            switch -- [lindex $fields 0] {
                mode - corner - model {}
                arc {
                    lassign $fields - pin role related
                    dict lappend arcs [list $mode $corner $pin] [list $role $related]
                }
                width {
                    lassign $fields - pin level value
                    dict set widths [list $mode $corner $pin $level] $value
                }
                latency {
                    lassign $fields - clock early late
                    dict set latency [list $mode $corner $clock] [list $early $late]
                }
                neighbour {
                    lassign $fields - virtual clock insertion
                    dict set neighbour [list $mode $corner] [list $virtual $clock $insertion]
                }
                bound {
                    lassign $fields - port value
                    dict set bounds [list $mode $port] $value
                }
                unbudgeted {
                    dict set unbudgeted [list $mode [lindex $fields 1]] 1
                }
                assertion {
                    lassign $fields - reset output edge early late
                    dict set assertions [list $corner $reset $output $edge] [list $early $late]
                }
                enable {
                    lassign $fields - port setup hold
                    dict set enable $corner [list $setup $hold]
                }
                port {
                    lassign $fields - port direction setup hold
                    dict set int [list $mode $corner $port] [list $setup $hold $direction]
                    dict set ports $port $direction
                }
                end {
                    set ended 1
                }
                default {
                    report_miss "unparsed line in $path: $line"
                }
            }
        }
        close $file
        if {$ended} {
            dict set loaded [list $mode $corner] 1
        } else {
            report_miss "timing of $mode at $corner ends early ($path)"
        }
    }
}

# Read the flat figures of the resets and the scan enable
# flat_assertions holds {corner reset output edge} -> {early late}, enable_clocks {corner clock} -> endpoints
# and flat_enable corner -> {setup hold}.
set flat_assertions {}
set enable_clocks {}
set flat_enable {}
set flat_loaded {}
foreach mode $modes {
    foreach corner $corners {
        set path [file join $sections flat_${mode}_$corner.tsv]
        if {![file isfile $path]} {
            report_miss "missing section: flat figures of $mode at $corner ($path)"
            continue
        }
        set file [open $path]
        set ended 0
        while {[gets $file line] >= 0} {
            set fields [split $line "\t"]
            switch -- [lindex $fields 0] {
                mode - corner - design {}
                assertion {
                    lassign $fields - reset output edge early late
                    dict set flat_assertions [list $corner $reset $output $edge] [list $early $late]
                }
                enable_clock {
                    lassign $fields - clock count
                    dict set enable_clocks [list $corner $clock] $count
                }
                enable {
                    lassign $fields - port setup hold
                    dict set flat_enable $corner [list $setup $hold]
                }
                end {
                    set ended 1
                }
                default {
                    report_miss "unparsed line in $path: $line"
                }
            }
        }
        close $file
        if {$ended} {
            dict set flat_loaded [list $mode $corner] 1
        } else {
            report_miss "flat figures of $mode at $corner end early ($path)"
        }
    }
}

# Check the model's arcs against the interface
# Beyond the arcs of the interface, each output that a reset reaches in the flat layout needs the clear or
# preset arc of the edge that it takes there, and scan_en needs its checks against every clock whose endpoints
# it reaches in shift. A reset arc that the flat layout does not have is a miss too.
report_line "## Model arcs"
set rows {}
foreach mode $modes {
    foreach corner $corners {
        if {![dict exists $loaded [list $mode $corner]]} {
            continue
        }
        set missing 0
        set reported {}
        foreach {pattern roles related} [dict get $expected_arcs $mode] {
            set matched 0
            foreach port [dict keys $ports] {
                if {![regexp $pattern $port]} {
                    continue
                }
                incr matched
                set have {}
                if {[dict exists $arcs [list $mode $corner $port]]} {
                    set have [dict get $arcs [list $mode $corner $port]]
                }
                foreach role $roles {
                    if {[list $role $related] ni $have} {
                        incr missing
                        dict set reported [list $port $role $related] 1
                        report_miss "$mode model at $corner: $port has no $role arc[expr {$related eq "-" ? "" : " against $related"}]"
                    }
                }
            }
            if {!$matched} {
                report_miss "$mode model at $corner: no pin matches $pattern"
            }
        }
        set wanted {}
        if {$mode eq "func"} {
            foreach key [dict keys $flat_assertions [list $corner *]] {
                lassign $key - reset output edge
                dict set wanted [list $output [expr {$edge eq "fall" ? "clear" : "preset"}] $reset] 1
            }
        } else {
            foreach key [dict keys $enable_clocks [list $corner *]] {
                set clock [lindex $key 1]
                if {$clock eq "none"} {
                    report_miss "shift at $corner: scan_en reaches [dict get $enable_clocks $key] endpoints without a clock"
                    continue
                }
                dict set wanted [list scan_en setup $clock] 1
                dict set wanted [list scan_en hold $clock] 1
            }
        }
        foreach key [dict keys $wanted] {
            lassign $key port role related
            set have {}
            if {[dict exists $arcs [list $mode $corner $port]]} {
                set have [dict get $arcs [list $mode $corner $port]]
            }
            if {[list $role $related] ni $have && ![dict exists $reported $key]} {
                incr missing
                report_miss "$mode model at $corner: $port has no $role arc against $related, which the flat layout has"
            }
        }
        foreach key [dict keys $arcs [list $mode $corner *]] {
            set port [lindex $key 2]
            foreach arc [dict get $arcs $key] {
                lassign $arc role related
                if {$role in {clear preset both} && ![dict exists $wanted [list $port $role $related]]} {
                    report_miss "$mode model at $corner: $port has a $role arc against $related, which the flat layout has not"
                }
            }
        }
        set counts {}
        foreach key [dict keys $arcs [list $mode $corner *]] {
            foreach arc [dict get $arcs $key] {
                dict incr counts [lindex $arc 0]
            }
        }
        set listed [lmap {role count} [lsort -stride 2 $counts] {format "%s %d" $role $count}]
        lappend rows [list $mode $corner [join $listed ", "] $missing]
    }
}
report_table {mode corner "arcs by role" "expected arcs missing"} $rows

# Check the resets' minimum low pulse
# Only the functional models carry it, because scan_mode holds every asynchronous clear inactive in shift.
source [check_file VIEWS_SETTINGS]
report_line "## Reset pulse width"
set rows {}
foreach corner $corners {
    if {![dict exists $loaded [list func $corner]]} {
        continue
    }
    foreach port [lsort [dict keys $ports]] {
        if {![regexp $reset_pattern $port]} {
            continue
        }
        set key [list func $corner $port low]
        if {![dict exists $widths $key]} {
            report_miss "func model at $corner: $port has no minimum low pulse width"
            lappend rows [list $corner $port - [fixed $reset_pulse_width 3] missing]
            continue
        }
        set width [dict get $widths $key]
        if {abs($width - $reset_pulse_width) > 0.0005} {
            report_miss "func model at $corner: $port minimum low pulse width $width ns, not\
                [fixed $reset_pulse_width 3] ns"
            lappend rows [list $corner $port $width [fixed $reset_pulse_width 3] differs]
        } else {
            lappend rows [list $corner $port $width [fixed $reset_pulse_width 3] met]
        }
    }
}
report_table {corner reset "model ns" "setting ns" verdict} $rows
foreach row $rows {
    puts "check-views: reset pulse width [join $row { }]"
}

# Read the check-ports reports
# Only their per-register rows are taken, and every other line must be one that the check writes.
set ports_dir [check_setting VIEWS_PORTS_REPORTS]
set ports_stage [check_setting VIEWS_PORTS_STAGE]
set capture {}
foreach corner $corners {
    set path [file join $ports_dir check_ports_${ports_stage}_$corner.rpt]
    if {![file isfile $path]} {
        report_miss "missing file: $path"
        continue
    }
    set file [open $path]
    set verdict ""
    while {[gets $file line] >= 0} {
        if {[regexp {^\| ((?:dn|up)_[a-z_]+(?:\[[0-9]+\])?) \| \S+ \| (-?[0-9.]+) \| (-?[0-9.]+) \| -?[0-9.]+ \|$} \
            $line -> port setup hold]} {
            dict set capture [list $corner $port] [list $setup $hold]
        } elseif {[regexp {^check-ports: (PASS|FAIL)} $line -> verdict]} {
        } elseif {$line eq "" || [regexp {^(design|corner|parasitics|case): } $line] || [string match "## *" $line]
            || [string match "| port |*" $line] || [string match "|*---*" $line] || [string match "MISS: *" $line]
            || [regexp {^\| (dn|up) \| [0-9]+ \|} $line]} {
        } else {
            report_miss "unparsed line in $path: $line"
        }
    }
    close $file
    if {$verdict eq ""} {
        report_miss "check-ports report $path has no verdict"
    }
}

# Find the sign-off run of the same layout
# Its report names the GDS that it read by a SHA-256 sum, which must be that of the views' GDS.
set signoff_dir [check_setting VIEWS_SIGNOFF]
set signoff_usable 0
set signoff_note ""
set report_path [file join $signoff_dir report.json]
if {![file isfile $report_path]} {
    set signoff_note "no sign-off report $report_path"
} else {
    set file [open $report_path]
    set report [json::json2dict [read $file]]
    close $file
    set gds_sum [check_setting VIEWS_GDS_SUM]
    set read_sum ""
    dict for {name sum} [dict get $report inputs] {
        if {[string match *7_final.gds $name]} {
            set read_sum $sum
        }
    }
    if {$read_sum eq $gds_sum} {
        set signoff_usable 1
        set signoff_note "sign-off $signoff_dir ([dict get $report verdict]) read this GDS"
    } else {
        set signoff_note "sign-off $signoff_dir read another GDS ([string range $read_sum 0 11] against [string range $gds_sum 0 11])"
    }
}

# Read the sign-off slack of every port
# Each line gives an endpoint's worst path and its start. A port's figure is the worst line that starts at an
# input or ends at an output, so for an input with many endpoints it is an upper bound.
set flat {}
set references {}
set flat_bounds {}
if {$signoff_usable} {
    foreach mode $modes {
        foreach corner $corners {
            set path [file join $signoff_dir timing $mode [dict get $signoff_corners $corner] sta.tsv]
            if {![file isfile $path]} {
                report_miss "missing file: $path"
                continue
            }
            set file [open $path]
            while {[gets $file line] >= 0} {
                set fields [split $line "\t"]
                switch -- [lindex $fields 0] {
                    slack {
                        lassign $fields - side type - value endpoint start
                        set kind [expr {$side eq "max" ? "setup" : "hold"}]
                        set port [expr {[dict exists $ports $endpoint] ? $endpoint : $start}]
                        if {![dict exists $ports $port]} {
                            continue
                        }
                        set key [list $mode $corner $port $kind]
                        if {![dict exists $flat $key] || $value < [dict get $flat $key]} {
                            dict set flat $key $value
                        }
                    }
                    reference {
                        dict set references [list $mode $corner] [lindex $fields 3]
                    }
                    sdc {
                        if {[lindex $fields 1] eq "set_max_delay" && [lindex $fields 3] eq "-from"
                            && [string match ports:* [lindex $fields 4]]} {
                            foreach port [lindex $fields 4] {
                                dict set flat_bounds [string range $port 6 end] [lindex $fields end]
                            }
                        }
                    }
                    call - cell - cell_arc - clock - diode - end - loaded - macro_pin - nearest - port - register -
                    sink - width - worst {}
                    default {
                        report_miss "unparsed line in $path: [string range $line 0 80]"
                    }
                }
            }
            close $file
        }
    }
}

# Work out each port's known difference
# A neighbour on a virtual clock is clocked at the block's insertion as the model gives it, where the flat
# layout's budgets count from the mean register arrival. Inputs launch and outputs are captured that much
# apart, early or late as the check takes them. A reset's bound differs by the two budgets. The result holds
# the offset, the largest insertion of the mode's clocks and the cause.
proc known_offset {mode corner port kind direction} {
    global neighbour references bounds flat_bounds capture_pattern reset_pattern early_derate late_derate
    if {$mode eq "func" && [regexp $capture_pattern $port]} {
        return [list 0.0 0.0 "none"]
    }
    if {[regexp $reset_pattern $port] && $mode eq "func"} {
        if {![dict exists $bounds [list $mode $port]] || ![dict exists $flat_bounds $port]} {
            return {}
        }
        set offset [expr {[dict get $bounds [list $mode $port]] - [dict get $flat_bounds $port]}]
        set gain 0.0
        foreach key [dict keys $::latency [list $mode $corner *]] {
            set gain [expr {max($gain, [lindex [dict get $::latency $key] 1])}]
        }
        return [list $offset $gain "budget [fixed $offset 1] ns, insertion up to [fixed $gain 3] ns"]
    }
    if {![dict exists $neighbour [list $mode $corner]] || ![dict exists $references [list $mode $corner]]} {
        return {}
    }
    set insertion [lindex [dict get $neighbour [list $mode $corner]] 2]
    set mean [dict get $references [list $mode $corner]]
    set late_side [expr {($direction eq "input") == ($kind eq "setup")}]
    set factor [expr {$late_side ? $late_derate : $early_derate}]
    set sign [expr {$late_side ? 1.0 : -1.0}]
    set offset [expr {$sign * $factor * ($mean - $insertion)}]
    return [list $offset 0.0 "neighbour at [fixed $insertion 3] ns, flat mean [fixed $mean 3] ns"]
}

# Compare every port
report_line "## Comparison"
report_line "Flat figures: check-ports reports of $ports_stage in $ports_dir for the capture ports, and $signoff_note."
if {!$signoff_usable} {
    report_line "The sign-off figures are not present for these views, so only the capture ports are compared."
}
report_line
set summary {}
set explanations {}
foreach mode $modes {
    foreach corner $corners {
        set rows {}
        foreach port [lsort -dictionary [dict keys $ports]] {
            if {![dict exists $int [list $mode $corner $port]]} {
                continue
            }
            lassign [dict get $int [list $mode $corner $port]] setup hold direction
            set row [list $port]
            set notes {}
            foreach kind {setup hold} value [list $setup $hold] {
                set value [expr {$value eq "-" ? "" : $value}]
                set flat_value ""
                set source ""
                if {$mode eq "func" && [dict exists $capture [list $corner $port]]} {
                    set flat_value [lindex [dict get $capture [list $corner $port]] [expr {$kind eq "setup" ? 0 : 1}]]
                    set source check-ports
                } elseif {[dict exists $flat [list $mode $corner $port $kind]]} {
                    set flat_value [dict get $flat [list $mode $corner $port $kind]]
                    set source sign-off
                }
                set difference ""
                set residual ""
                if {[dict exists $unbudgeted [list $mode $port]]} {
                    lappend notes "no chip budget"
                } elseif {$value eq "" && $flat_value ne ""} {
                    report_miss "$mode at $corner: $port has no $kind check at the chip, though the flat layout has one ($flat_value ns)"
                } elseif {$value ne "" && $value < 0.0} {
                    report_miss "$mode at $corner: $port $kind slack $value ns at the chip"
                }
                if {$value ne "" && $flat_value ne ""} {
                    set difference [expr {$value - $flat_value}]
                    set known [known_offset $mode $corner $port $kind $direction]
                    set cause "budgets not known"
                    if {[llength $known]} {
                        lassign $known offset gain cause
                        set residual [expr {$difference - $offset}]
                    }
                    if {$source eq "check-ports" && abs($difference) > $notable} {
                        report_miss "$mode at $corner: $port $kind differs from check-ports by [fixed $difference 3] ns"
                    }
                    if {$residual ne "" && abs($residual) > $marked} {
                        lappend notes "$kind over 2% less known"
                    }
                    if {abs($difference) > $notable} {
                        dict lappend explanations [list $mode [port_group $port] $kind] \
                            [list $corner $difference [expr {$residual eq "" ? 0.0 : $residual}] $cause]
                    }
                    set group_key [list $mode $corner [port_group $port] $kind]
                    dict lappend summary $group_key [list $value $flat_value $difference $residual]
                } elseif {$value ne "" && $flat_value eq "" && $signoff_usable} {
                    lappend notes "$kind: timed at the chip only"
                }
                lappend row [shown $value] [shown $flat_value] [shown $difference] [shown $residual]
            }
            lappend row [expr {[llength $notes] ? [join $notes "; "] : ""}]
            if {[llength $notes] || [llength [lsearch -all -inline -not -exact [lrange $row 1 8] -]]} {
                lappend rows $row
            }
        }
        report_line "### $mode at $corner"
        report_table {port "setup chip" "setup flat" "difference" "less known" "hold chip" "hold flat" "difference"
            "less known" note} $rows
    }
}

# Compare each reset's assertion at the outputs
# The chip and the flat layout both bound each reset's fall to every output, so their early and late arrivals
# must agree as the capture ports' slacks do.
report_line "## Reset assertion"
report_line "Early and late arrival at each output after the reset pin falls, at the chip from the models' clear"
report_line "arcs and in the flat layout from its own registers."
report_line
set rows {}
foreach corner $corners {
    if {![dict exists $loaded [list func $corner]] || ![dict exists $flat_loaded [list func $corner]]} {
        continue
    }
    set groups {}
    set keys [lsort -unique [concat [dict keys $assertions [list $corner *]] [dict keys $flat_assertions [list $corner *]]]]
    foreach key [lsort -dictionary -index 2 $keys] {
        lassign $key - reset output edge
        if {![dict exists $flat_assertions $key]} {
            report_miss "func at $corner: $reset reaches $output ($edge) at the chip, though not in the flat layout"
            continue
        }
        if {![dict exists $assertions $key]} {
            report_miss "func at $corner: $reset does not reach $output ($edge) at the chip, though it does in the flat layout"
            continue
        }
        lassign [dict get $assertions $key] chip_early chip_late
        lassign [dict get $flat_assertions $key] flat_early flat_late
        set largest 0.0
        foreach kind {early late} chip_value [list $chip_early $chip_late] flat_value [list $flat_early $flat_late] {
            if {$chip_value eq "-"} {
                report_miss "func at $corner: $reset has no $kind arrival at $output at the chip"
                continue
            }
            set difference [expr {$chip_value - $flat_value}]
            set largest [expr {max($largest, abs($difference))}]
            if {abs($difference) > $notable} {
                report_miss "func at $corner: $reset $kind arrival at $output differs from the flat layout by\
                    [fixed $difference 3] ns"
            }
        }
        dict lappend groups [list $reset [port_group $output] $edge] \
            [list $chip_early $flat_early $chip_late $flat_late $largest]
    }
    dict for {group entries} $groups {
        lassign $group reset outputs edge
        set row [list $corner $reset $outputs $edge [llength $entries]]
        foreach index {0 1 2 3 4} extreme {min min max max max} {
            lappend row [fixed [tcl::mathfunc::$extreme {*}[lmap entry $entries {lindex $entry $index}]] 3]
        }
        lappend rows $row
    }
}
report_table {corner reset outputs edge count "earliest chip ns" "earliest flat ns" "latest chip ns"
    "latest flat ns" "largest difference ns"} $rows
foreach row $rows {
    puts "check-views: assertion [join $row { }]"
}

# Compare scan_en's slack from the scan clock's pin
report_line "## Scan enable"
report_line "Slack of scan_en in shift with scan_mode at 1, changing at the scan clock's edge at the block's pin."
report_line
set rows {}
foreach corner $corners {
    if {![dict exists $loaded [list shift $corner]] || ![dict exists $flat_loaded [list shift $corner]]} {
        continue
    }
    if {![dict exists $flat_enable $corner]} {
        report_miss "shift at $corner: the flat figures have no slack of scan_en"
        continue
    }
    set chip_values {- -}
    if {[dict exists $enable $corner]} {
        set chip_values [dict get $enable $corner]
    }
    set row [list $corner]
    foreach kind {setup hold} chip_value $chip_values flat_value [dict get $flat_enable $corner] {
        if {$chip_value eq "-"} {
            report_miss "shift at $corner: scan_en has no $kind check at the chip, though the flat layout has one\
                ([fixed $flat_value 3] ns)"
            lappend row - [fixed $flat_value 3] -
            continue
        }
        set difference [expr {$chip_value - $flat_value}]
        if {abs($difference) > $notable} {
            report_miss "shift at $corner: scan_en $kind slack differs from the flat layout by [fixed $difference 3] ns"
        }
        lappend row [fixed $chip_value 3] [fixed $flat_value 3] [fixed $difference 3]
    }
    set reached [lmap key [dict keys $enable_clocks [list $corner *]] {
        format "%s %d" [lindex $key 1] [dict get $enable_clocks $key]
    }]
    lappend row [join $reached ", "]
    lappend rows $row
}
report_table {corner "setup chip ns" "setup flat ns" difference "hold chip ns" "hold flat ns" difference
    "endpoints by clock"} $rows
foreach row $rows {
    puts "check-views: scan_en [join $row { }]"
}

# Summarize the comparison by port group
report_line "## Summary"
set rows {}
foreach key [lsort [dict keys $summary]] {
    lassign $key mode corner group kind
    set values [dict get $summary $key]
    set worst_chip [tcl::mathfunc::min {*}[lmap entry $values {lindex $entry 0}]]
    set worst_flat [tcl::mathfunc::min {*}[lmap entry $values {lindex $entry 1}]]
    set largest [lindex [lsort -real -decreasing [lmap entry $values {expr {abs([lindex $entry 2])}}]] 0]
    set largest_residual [lindex [lsort -real -decreasing [lmap entry $values {expr {abs([lindex $entry 3])}}]] 0]
    lappend rows [list $mode $corner $group $kind [llength $values] [fixed $worst_chip 3] [fixed $worst_flat 3] \
        [fixed $largest 3] [fixed $largest_residual 3]]
}
report_table {mode corner ports kind count "worst chip ns" "worst flat ns" "largest difference ns"
    "largest less known ns"} $rows
foreach row $rows {
    puts "check-views: [join $row { }]"
}

# List the differences over 50 ps with their cause
report_line "## Differences over 50 ps"
report_line "The known part is the difference of the budgets. The chip clocks the host and the tester at the block's"
report_line "insertion as the model gives it, where sign-off counts from the mean arrival at the block's registers,"
report_line "early or late as each check takes it. What remains at these ports comes from sign-off's own extraction and"
report_line "from the reconvergence credit that sign-off takes between a port's registers and the register its budgets"
report_line "count from, which a neighbour on the chip's tree does not share. A reset's bound differs by the two"
report_line "budgets, and the model counts its release against the clock at the block's pin, so the chip's bound, which"
report_line "ignores clock latency, gains up to the insertion of the synchronizer's clock."
report_line
set rows {}
foreach key [lsort [dict keys $explanations]] {
    lassign $key mode group kind
    foreach corner $corners {
        set entries [lsearch -all -inline -index 0 [dict get $explanations $key] $corner]
        if {![llength $entries]} {
            continue
        }
        set differences [lmap entry $entries {lindex $entry 1}]
        set residuals [lmap entry $entries {lindex $entry 2}]
        lappend rows [list $mode $corner $group $kind [llength $entries] \
            "[fixed [tcl::mathfunc::min {*}$differences] 3] to [fixed [tcl::mathfunc::max {*}$differences] 3]" \
            "[fixed [tcl::mathfunc::min {*}$residuals] 3] to [fixed [tcl::mathfunc::max {*}$residuals] 3]" \
            [lindex $entries 0 3]]
    }
}
report_table {mode corner ports kind count "difference ns" "less known ns" "known cause"} $rows

check_finish check-views
