# Flow settings

# Floorplan
# The outline was frozen at RTL freeze from 58% starting utilization at an aspect of 4.5. The integrator places
# the block from its LEF, so the outline and the pins of release 1.0 stay fixed and the utilization that they
# give is reported. The core is inset from the die so that the supply grid and the wells of the edge rows end
# half a spacing inside the outline.
set outline_width 4612.32
set outline_height 1028.16
set core_inset_x 1.44
set core_inset_south 1.68
set core_inset_north 2.10
set pin_table pins.txt
set core_aspect 4.5
set core_utilization 0.58
set sram_channel 90.0
set sram_halo_pin 5.0
set sram_halo_other 10.0
set track_pitch_x 0.48
set track_pitch_y 0.42
set pin_layers_vertical {Metal2 Metal4}
set pin_layers_horizontal {Metal3}

# Power grid
set rail_width 0.44
set top_strap_width 4.0
set top_strap_pitch 40.0
set top_strap_offset 10.0
set metal5_strap_width 1.2
set metal5_strap_rows 40

# Scan
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_core_chains 14
set scan_domains {core_clk {0 13} dn_fclk {14 14} up_fclk {15 15}}
set scan_test_clock scan_clk
set scan_sync_first {stage1}
set scan_snake_band 20.0

# Repair
set repair_barred_cells {sg13g2_buf_1 sg13g2_inv_1}
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set repair_drive_span 200.0

# Longest wire, in um, that each delay cell may drive, from its output slew in the plan's delay cell section
set delay_cell_wire_limits {sg13g2_dlygate4sd1_1 190 sg13g2_dlygate4sd2_1 190 sg13g2_dlygate4sd3_1 180}

# Placement
set place_density 0.65
set place_timing_driven 1
set channel_density 0.60
set center_density 0.63
set tree_max_span 2400.0

# Metal fill
# Values are the kit's fill rules: fill width 1 to 5 um, 0.42 um between fill shapes and 0.42 um from other metal
# on Metal1 to Metal5 (MFil.a1, MFil.a2, MFil.b, MFil.c), and 5 to 10 um, 3 um and 3 um on TopMetal1 (TM1Fil.a,
# TM1Fil.a1, TM1Fil.b, TM1Fil.c). Fill keeps the whole fill-to-other spacing from the outline too, because a chip
# wire may come up to the outline from outside.
set fill_rules {
    Metal1 {gds 8 lengths {5.0 3.5 2.5 1.5 1.0} widths {3.0 2.0 1.5 1.2 1.0} fill_space 0.42 rule_space 0.42 outline_space 0.42}
    Metal2 {gds 10 lengths {5.0 3.5 2.5 1.5 1.0} widths {3.0 2.0 1.5 1.2 1.0} fill_space 0.42 rule_space 0.42 outline_space 0.42}
    Metal3 {gds 30 lengths {5.0 3.5 2.5 1.5 1.0} widths {3.0 2.0 1.5 1.2 1.0} fill_space 0.42 rule_space 0.42 outline_space 0.42}
    Metal4 {gds 50 lengths {5.0 3.5 2.5 1.5 1.0} widths {3.0 2.0 1.5 1.2 1.0} fill_space 0.42 rule_space 0.42 outline_space 0.42}
    Metal5 {gds 67 lengths {5.0 3.5 2.5 1.5 1.0} widths {3.0 2.0 1.5 1.2 1.0} fill_space 0.42 rule_space 0.42 outline_space 0.42}
    TopMetal1 {gds 126 lengths {10.0 5.0} widths {10.0 5.0} fill_space 3.0 rule_space 3.0 outline_space 3.0}
}
set fill_datatype 22

# Fill stands further from clock wiring than from other wires, so that the clock trees keep their insertion delay
# and skew. The spaces are chosen from the timing with fill counted.
set fill_wire_space 0.42
set fill_clock_space 1.0

# A metal fix reaches a spare or an unused revision tie by a Via1 on its pin and Metal2 or Metal3 from there, so
# those layers keep fill off such pins and this margin around them.
set fill_pin_layers {Metal2 Metal3}
set fill_pin_margin 0.5

# Hand-off views
# Every reset must stay asserted for six core cycles of 8 ns, so that each synchronizer and flag sees it at an
# edge. The models give this as the minimum low pulse width of each reset pin.
set reset_pulse_width 48.0

# Via resistance
# The platform's wire settings give Via1 to TopVia2 a tenth of the resistance per cut that the kit's
# technology LEF states (2 against 20 ohms on Via1 to Via4). Sign-off extracts with the LEF's values. With the
# platform's, the flow's parasitics timed the worst scan-shift hold path of one layout at 0.077 ns, and sign-off's
# at 0.012 ns, since the clock branches cross many vias. The LEF's values are set again after the platform's,
# for the estimates and for extraction alike, and the two then agree within 2 ps.
proc kit_via_resistance {lef_file} {
    set file [open $lef_file]
    set layer ""
    set cut 0
    set resistances {}
    foreach line [split [read $file] "\n"] {
        if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {[regexp {^\s+TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s+RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            dict set resistances $layer $ohms
        }
    }
    close $file
    foreach layer {Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
        if {![dict exists $resistances $layer]} {
            error "kit_via_resistance: no resistance for $layer in $lef_file"
        }
        # The resistance is given in the Liberty unit of kilohms
        set_layer_rc -via $layer -resistance [expr {[dict get $resistances $layer] * 1e-3}]
    }
    return $resistances
}
