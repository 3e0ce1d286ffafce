# Design setup

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set design $::env(FLOW_DESIGN)
set reports $::env(FLOW_REPORTS)
file mkdir $reports
set_thread_count $::env(THREADS)

# Kit views
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_cells {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist}

# Read the corners
define_corners slow fast
read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach cell $sram_cells {
    read_liberty -corner slow $kit/sg13g2_sram/lib/${cell}_slow_1p08V_125C.lib
    read_liberty -corner fast $kit/sg13g2_sram/lib/${cell}_fast_1p32V_m55C.lib
}

# Read the design
# A floorplan starts from the netlist and the LEF views. Later stages read the previous database, which holds
# the views already.
set flow_input $::env(FLOW_INPUT)
if {[file extension $flow_input] == ".odb"} {
    read_db $flow_input
} else {
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    foreach cell $sram_cells {
        read_lef $kit/sg13g2_sram/lef/$cell.lef
    }
    read_verilog $flow_input
    link_design $design
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Read the constraints
read_sdc $::env(FLOW_SDC)

# Apply on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Set wire parasitics and routing layers
# A floorplan sets the layers once it has made its tracks.
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
puts "via resistance, ohms a cut: [kit_via_resistance $kit/sg13g2_stdcell/lef/sg13g2_tech.lef]"
set routing_layers {-signal Metal2-Metal5 -clock Metal2-Metal5}
if {[llength [$block getTrackGrids]] > 0} {
    set_routing_layers {*}$routing_layers
}

# Bar cells that the flow never adds
# The weakest buffer and inverter are barred too, since repair put them on wires of up to 900 um.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}
set_dont_use $repair_barred_cells

# Size up the weakest drivers of long nets
# A cell of drive 1 whose net spans more than the limit, with half perimeter of its pins as the measure,
# takes the drive-2 cell of its kind where the kit has one. Clock and supply nets and kept cells are left.
proc size_long_drivers {limit} {
    set db [ord::get_db]
    set dbu [[$db getTech] getDbUnitsPerMicron]
    set sized 0
    set left 0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^(sg13g2_.*)_1$} [$master getName] -> kind] || [$inst isDoNotTouch]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set xs {}
            set ys {}
            foreach pin [$net getITerms] {
                lassign [$pin getAvgXY] found x y
                if {$found} {
                    lappend xs $x
                    lappend ys $y
                }
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                lappend xs [$box xMin]
                lappend ys [$box yMin]
            }
            if {[llength $xs] < 2} {
                continue
            }
            set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
            if {$span <= $limit} {
                continue
            }
            set stronger [$db findMaster ${kind}_2]
            if {$stronger eq "NULL" || [llength [get_lib_cells -quiet */${kind}_2]] == 0
                || [get_property [lindex [get_lib_cells */${kind}_2] 0] dont_use]} {
                incr left
            } else {
                replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */${kind}_2] 0]
                incr sized
            }
        }
    }
    puts "size_long_drivers: $sized drive-1 cells on nets over $limit um sized up, $left without a stronger kind"
}
