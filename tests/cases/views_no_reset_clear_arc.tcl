# Views without a reset's clear arc

lassign $argv source_folder folder
file delete -force $folder
file mkdir $folder

# Link every view
foreach path [glob -directory $source_folder *] {
    file link -symbolic [file join $folder [file tail $path]] [file normalize $path]
}

# Drop the clear arcs of core_rst_n from host_in_ready in the fast functional model
# The output keeps its clock-to-output arcs.
set name ste_fast.lib
set file [open [file join $source_folder $name]]
set text [read $file]
close $file
set start [string first "pin(\"host_in_ready\")" $text]
set end [string first "\n    \}\n" $text $start]
if {$start < 0 || $end < 0} {
    error "no pin host_in_ready in $name"
}
set group [string range $text $start $end]
set kept ""
set dropped 0
set at 0
while {[set first [string first "      timing() \{" $group $at]] >= 0} {
    set last [string first "\n      \}" $group $first]
    append kept [string range $group $at $first-1]
    set arc [string range $group $first $last+7]
    if {[string first {related_pin : "core_rst_n";} $arc] >= 0} {
        incr dropped
    } else {
        append kept $arc
    }
    set at [expr {$last + 8}]
}
append kept [string range $group $at end]
if {!$dropped} {
    error "host_in_ready has no arc from core_rst_n in $name"
}
set text [string replace $text $start $end $kept]
file delete [file join $folder $name]
set file [open [file join $folder $name] w]
puts -nonewline $file $text
close $file
puts "views_no_reset_clear_arc: $dropped arcs from core_rst_n dropped from host_in_ready in $name"

# List the misses that the check must report
set file [open [file join $folder expected_misses] w]
puts $file {func model at fast: host_in_ready has no clear arc against core_rst_n}
puts $file {func at fast: core_rst_n does not reach host_in_ready \(fall\) at the chip, though it does in the flat layout}
close $file
