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

# Keep the delay cells for delay
# Slew, load and setup repair took them as repeaters, one on 1,535 um of a shift path. They are freed only for
# hold repair, and the SRAM input delays and the clock tree's padding name them directly.
set_dont_use $delay_cells

# Size up the weakest drivers of long nets
# A cell of drive 1 whose net spans more than the limit, with half perimeter of its pins as the measure,
# takes the drive-2 cell of its kind where the kit has one. Where it has none, as for nand3, nand4 and the
# complex gates, a buffer beside the cell drives the net instead, because such a gate put 1.55 ns of slew on
# 86 fF in the rule compare. Clock and supply nets, nets into clock pins (behind a clock gate, before the
# trees are built), port nets, kept cells and delay cells are left. Placement only sizes, since its region
# limit holds the room that the trees and repairs take later, and some 300 such buffers put one SRAM channel
# over it.
proc size_long_drivers {limit {buffer 1}} {
    set db [ord::get_db]
    set dbu [[$db getTech] getDbUnitsPerMicron]
    set sized 0
    set buffered 0
    set left 0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^(sg13g2_.*)_1$} [$master getName] -> kind] || [$inst isDoNotTouch]
            || [$master getName] in $::delay_cells} {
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
                set clock_loads [lmap pin [$net getITerms] {expr {[[$pin getMTerm] getName] in {CLK A_CLK B_CLK} ? $pin : [continue]}}]
                if {!$buffer || [llength [$net getBTerms]] || [$net isDoNotTouch] || [llength $clock_loads]} {
                    incr left
                    continue
                }
                set loads [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? [get_pins [$pin getName]] : [continue]}}]
                lassign [$iterm getAvgXY] found x y
                insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
                    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                    -buffer_name long_drive -net_name long_drive
                incr buffered
            } else {
                replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */${kind}_2] 0]
                incr sized
            }
        }
    }
    puts "size_long_drivers: $sized drive-1 cells on nets over $limit um sized up, $buffered buffered,\
        $left left"
}

# Keep an antenna diode on every input pin's net
# The diode stands beside the cell nearest the pin on the port net, in that cell's fence if it has one, so
# that a chip wire of any length is discharged inside the block before it reaches a gate. Repair may buffer a
# port net that has no port buffer, such as scan_mode, and leave the diode behind the new buffer, and the
# placer may pull the cell away from its diode, so each stage after a repair puts a strayed diode back on its
# port net and beside the cell. The diodes are kept from repairs.
proc attach_pin_diodes {stage} {
    set added 0
    set moved {}
    foreach bterm [$::block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
            continue
        }
        set name pin_diode_[regsub -all {\W} [$bterm getName] _]
        set diode [$::block findInst $name]
        set box [$bterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getInst] getName] eq $name} {
                continue
            }
            lassign [[$iterm getInst] getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                set nearest [list $distance [$iterm getInst]]
            }
        }
        if {$nearest eq ""} {
            error "$stage: input [$bterm getName] drives no cell"
        }
        set first [lindex $nearest 1]
        if {$diode ne "NULL" && [[$diode findITerm A] getNet] eq $net} {
            lassign [$diode getLocation] diode_x diode_y
            lassign [$first getLocation] x y
            if {abs($diode_x - $x) + abs($diode_y - $y) <= 10 * [$::tech getDbUnitsPerMicron]} {
                continue
            }
            lappend moved $name
            $diode setLocation [expr {$x + [[$first getMaster] getWidth]}] $y
            $diode setPlacementStatus PLACED
            continue
        }
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        if {$diode eq "NULL"} {
            set diode [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_antennanp] $name]
            incr added
        } else {
            set old [[$diode findITerm A] getNet]
            set old_kept [$old isDoNotTouch]
            $old setDoNotTouch 0
            $diode setDoNotTouch 0
            [$diode findITerm A] disconnect
            $old setDoNotTouch $old_kept
            lappend moved $name
        }
        [$diode findITerm A] connect $net
        $net setDoNotTouch $kept
        lassign [$first getLocation] x y
        $diode setLocation [expr {$x + [[$first getMaster] getWidth]}] $y
        $diode setPlacementStatus PLACED
        if {[$diode getGroup] ne "NULL"} {
            [$diode getGroup] removeInst $diode
        }
        if {[$first getGroup] ne "NULL"} {
            [$first getGroup] addInst $diode
        }
        $diode setDoNotTouch 1
    }
    puts "$stage: $added pin diodes added, [llength $moved] moved back to their port nets or cells"
    return $moved
}
