# Synthesis of the block

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set top $::env(SYNTH_TOP)
set_thread_count $::env(THREADS)

# Read the slow corner, macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Bar scan flops from mapping
# Every flop is swapped for its scan twin after the floorplan, so mapping uses the plain flops only. The plain
# clock gate and the hold cell are barred as well, and sg13g2_dfrbp_2 as in the kit's own flow.
set_dont_use {sg13g2_sdfrbp* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Keep registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Allow clock gates with a test enable
set_clock_gating -cells sg13g2_slgcp_1 -auto

# Read the design
puts "synthesis: $top with RULES=$::env(SYNTH_RULES) from [llength $::env(SYNTH_FILES)] files"
read_rtl -top $top -parameter RULES=$::env(SYNTH_RULES) {*}$::env(SYNTH_FILES)
link_design $top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build and write the netlist
# The inner stages guide the equivalence check, and they fit only the netlists made from this run.
synthesize -stages $::env(SYNTH_STAGES)
write_netlist $::env(SYNTH_NETLIST)
report_design_area
report_wns
report_tns
report_checks -path_count 5 -digits 3

# Count cells, flops and buffers
set counts [dict create cells 0 macros 0 flops 0 gates 0 buffers 0]
set areas [dict create cells 0.0 macros 0.0 buffers 0.0]
set cell_area [dict create]
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    if {![dict exists $cell_area $name]} {
        dict set cell_area $name [get_property [lindex [get_lib_cells */$name] 0] area]
    }
    set area [dict get $cell_area $name]
    if {[string match RM_IHPSG13_* $name]} {
        dict incr counts macros
        dict set areas macros [expr {[dict get $areas macros] + $area}]
        continue
    }
    dict incr counts cells
    dict set areas cells [expr {[dict get $areas cells] + $area}]
    if {[regexp {^sg13g2_s?df} $name]} {
        dict incr counts flops
    } elseif {[string match sg13g2_*lgcp_* $name]} {
        dict incr counts gates
    } elseif {[string match sg13g2_buf_* $name]} {
        dict incr counts buffers
        dict set areas buffers [expr {[dict get $areas buffers] + $area}]
    }
}

# Write the count report
set report [open $::env(SYNTH_REPORT) w]
puts $report "| figure | value |"
puts $report "| --- | --- |"
puts $report "| RULES | $::env(SYNTH_RULES) |"
puts $report "| standard cells | [dict get $counts cells] |"
puts $report "| flops | [dict get $counts flops] |"
puts $report "| clock gates | [dict get $counts gates] |"
puts $report "| buffers | [dict get $counts buffers] |"
puts $report "| cells without buffers | [expr {[dict get $counts cells] - [dict get $counts buffers]}] |"
puts $report "| macros | [dict get $counts macros] |"
puts $report [format "| cell area um2 | %.0f |" [dict get $areas cells]]
puts $report [format "| cell area without buffers um2 | %.0f |" [expr {[dict get $areas cells] - [dict get $areas buffers]}]]
puts $report [format "| macro area um2 | %.0f |" [dict get $areas macros]]
close $report
set report [open $::env(SYNTH_REPORT)]
puts [read $report]
close $report
