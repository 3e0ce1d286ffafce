# Scan order on a clock tree stage

set test_dir [file dirname [file normalize [info script]]]
set flow_dir [file join [file dirname $test_dir] flow]
source $flow_dir/settings.tcl
source $flow_dir/scan.tcl

# Give a setting that must be there
proc order_setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "scan order: cannot run, $name is not set"
    }
    return $::env($name)
}

# Read the stage
set database [order_setting SCAN_ORDER_DB]
if {![file isfile $database]} {
    error "scan order: cannot run, no database $database"
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach cell {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${cell}_slow_1p08V_125C.lib
}
read_db $database
set block [ord::get_db_block]
puts "scan order: read $database"

# Take out the hold cells that delay only scan inputs
# The order runs before hold repair in the flow, so the stage is brought back to that state. A hold cell counts
# when every load below it, through further hold cells, is an SCD pin. Hold cells shared with other loads stay,
# and a moved scan input leaves them, since it takes its predecessor's Q net.
set scan_hold_cells {}
set shared 0
foreach inst [$block getInsts] {
    if {![regexp {^(scan_)?hold} [$inst getName]]} {
        continue
    }
    set queue [list $inst]
    set scan_loads 0
    set other_loads 0
    while {[llength $queue]} {
        set cell [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set net [[$cell findITerm X] getNet]
        incr other_loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[regexp {^(scan_)?hold} [[$iterm getInst] getName]]} {
                lappend queue [$iterm getInst]
            } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
                incr scan_loads
            } else {
                incr other_loads
            }
        }
    }
    if {$scan_loads && !$other_loads} {
        lappend scan_hold_cells [$inst getName]
    } elseif {$scan_loads} {
        incr shared
    }
}
remove_buffers {*}$scan_hold_cells
set left [llength [lmap name $scan_hold_cells {expr {[$block findInst $name] ne "NULL" ? $name : [continue]}}]]
puts "scan order: [expr {[llength $scan_hold_cells] - $left}] hold cells on scan inputs alone removed,\
    $left refused, $shared shared with other loads kept"

# Order the chains
set report_file [order_setting SCAN_ORDER_REPORT]
file mkdir [file dirname $report_file]
set clocks core_clk
if {[info exists ::env(SCAN_ORDER_CLOCKS)] && $::env(SCAN_ORDER_CLOCKS) ne ""} {
    set clocks $::env(SCAN_ORDER_CLOCKS)
}
set before [scan_trace_chains]
scan_order_by_leaf $report_file 400.0 $clocks

# Spoil the order with a test case, and check again
if {[info exists ::env(SCAN_ORDER_CASE)] && $::env(SCAN_ORDER_CASE) ne ""} {
    puts "scan order: case $::env(SCAN_ORDER_CASE)"
    source $::env(SCAN_ORDER_CASE)
    set faults [scan_check_chains $before]
    foreach fault $faults {
        puts "scan order: fault: $fault"
    }
    if {[llength $faults]} {
        error "scan order: check FAIL after the case, [llength $faults] faults"
    }
    puts "scan order: check PASS after the case"
}

# Write the netlist
set netlist [order_setting SCAN_ORDER_NETLIST]
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $netlist
puts "scan order: netlist $netlist"
