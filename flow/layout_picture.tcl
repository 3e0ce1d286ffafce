# Layout picture

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x16_c2_bm_bist.lef
read_def $::env(PICTURE_DEF)

# Take the fill out of the picture
# At this size the fill of Metal1 to Metal4 would cover the wiring. The database read here is not written back.
set block [ord::get_db_block]
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
}

# Write the picture at a width of 1000 pixels
# Cells, macros and the signal wiring on Metal1 to Metal4 are drawn. Metal5 and the supply straps are left
# out, since at this size they would cover the rest.
set die [$block getDieArea]
set width [expr {[$die dx] / double([$block getDbUnitsPerMicron])}]
set options {}
foreach {control value} {
    "Instances/Physical/*" false
    "Layers/Metal5" false
    "Layers/TopMetal1" false
    "Layers/TopMetal2" false
    "Misc/Instances/Names" false
    "Misc/Instances/Pins" false
    "Nets/Power" false
    "Nets/Ground" false
    "Misc/Scale bar" true
} {
    lappend options -display_option [list $control $value]
}
save_image -resolution [expr {$width / 1000.0}] {*}$options $::env(PICTURE_FILE)

# Name the generator in the picture's text chunk
# The chunk goes right after the header, as PNG allows, and carries its own CRC.
set file [open $::env(PICTURE_FILE) rb]
set data [read $file]
close $file
set text "Software\0flow/layout_picture.tcl (make layout-picture), from [file tail $::env(PICTURE_DEF)]"
set chunk "tEXt$text"
set crc [zlib crc32 $chunk]
set data "[string range $data 0 32][binary format I [string length $text]]$chunk[binary format I $crc][string range $data 33 end]"
set file [open $::env(PICTURE_FILE) wb]
puts -nonewline $file $data
close $file
puts "picture: $::env(PICTURE_FILE), [file size $::env(PICTURE_FILE)] bytes"
