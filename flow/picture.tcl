# Regions of the placement picture

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x16_c2_bm_bist.lef
read_def $::env(PICTURE_DEF)

# List the regions for the labels
# Each profile and the tracker span their SRAM columns, the center region lies between profile 1 and the
# tracker, and the south band and the port fences lie below. Boxes are in microns.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set units [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^u_(update[0-2]|tracker)\W} [$inst getName] -> unit]} {
        set box [$inst getBBox]
        dict lappend units $unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
set labels [open $::env(PICTURE_LABELS) w]
puts $labels [format "die 0 0 %.2f %.2f" [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
set band_top [$die yMax]
dict for {unit coordinates} $units {
    set xs [lmap {x1 y1 x2 y2} $coordinates {list $x1 $x2}]
    set ys [lmap {x1 y1 x2 y2} $coordinates {list $y1 $y2}]
    set box [list [tcl::mathfunc::min {*}[concat {*}$xs]] [tcl::mathfunc::min {*}[concat {*}$ys]] \
        [tcl::mathfunc::max {*}[concat {*}$xs]] [tcl::mathfunc::max {*}[concat {*}$ys]]]
    dict set unit_boxes $unit $box
    set band_top [expr {min($band_top, [lindex $box 1])}]
    set name [expr {$unit eq "tracker" ? "tracker" : "profile_[string index $unit end]"}]
    puts $labels [format "%s %.2f %.2f %.2f %.2f" $name {*}[lmap value $box {expr {$value / $dbu}}]]
}
puts $labels [format "center %.2f %.2f %.2f %.2f" [expr {[lindex [dict get $unit_boxes update1] 2] / $dbu}] \
    [expr {$band_top / $dbu}] [expr {[lindex [dict get $unit_boxes tracker] 0] / $dbu}] [expr {[$die yMax] / $dbu}]]
puts $labels [format "south_band %.2f 0 %.2f %.2f" [expr {[$die xMax] * 0.3 / $dbu}] [expr {[$die xMax] * 0.7 / $dbu}] \
    [expr {$band_top / $dbu}]]
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        puts $labels [format "%s %.2f %.2f %.2f %.2f" [$region getName] [expr {[$box xMin] / $dbu}] \
            [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
}
close $labels

puts "picture: regions of $::env(PICTURE_DEF) in $::env(PICTURE_LABELS)"
