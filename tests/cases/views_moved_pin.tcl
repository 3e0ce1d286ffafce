# Views with a pin on the wrong edge

lassign $argv source_folder folder
file delete -force $folder
file mkdir $folder

# Link every view
foreach path [glob -directory $source_folder *] {
    file link -symbolic [file join $folder [file tail $path]] [file normalize $path]
}

# Move up_valid to the north edge
# The pin keeps its layer and its x, and its shape is turned over to the top of the block.
set file [open [file join $source_folder ste.lef]]
set text [read $file]
close $file
if {![regexp {\n\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $text -> width height]} {
    error "no SIZE in ste.lef"
}
set start [string first "  PIN up_valid\n" $text]
set end [string first "  END up_valid\n" $text $start]
if {$start < 0 || $end < 0} {
    error "no pin up_valid in ste.lef"
}
set group [string range $text $start $end]
set moved 0
while {[regexp -indices {RECT\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s*;} $group found]} {
    regexp {RECT\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s*;} [string range $group {*}$found] -> x1 y1 x2 y2
    set shape [format "MOVED %s %.2f %s %.2f ;" $x1 [expr {$height - $y2}] $x2 [expr {$height - $y1}]]
    set group [string replace $group {*}$found $shape]
    incr moved
}
if {!$moved} {
    error "up_valid has no shape in ste.lef"
}
set group [string map {MOVED RECT} $group]
set text [string replace $text $start $end $group]
file delete [file join $folder ste.lef]
set file [open [file join $folder ste.lef] w]
puts -nonewline $file $text
close $file
puts "views_moved_pin: $moved shapes of up_valid moved to the north edge of ste.lef"

# List the misses that the check must report
set file [open [file join $folder expected_misses] w]
puts $file {pin up_valid at .* is off the east end of the south edge}
close $file
