# Views without the scan enable's checks

lassign $argv source_folder folder
file delete -force $folder
file mkdir $folder

# Link every view
foreach path [glob -directory $source_folder *] {
    file link -symbolic [file join $folder [file tail $path]] [file normalize $path]
}

# Drop the checks of scan_en from the slow shift model
# The pin keeps its capacitance, so only its setup and hold against scan_clk go.
set name ste_shift_slow.lib
set file [open [file join $source_folder $name]]
set text [read $file]
close $file
set start [string first "pin(\"scan_en\")" $text]
set end [string first "\n    \}\n" $text $start]
if {$start < 0 || $end < 0} {
    error "no pin scan_en in $name"
}
set group [string range $text $start $end]
set first [string first "      timing() \{" $group]
if {$first < 0} {
    error "scan_en has no arc in $name"
}
set group "[string range $group 0 $first-1]    \}"
set text [string replace $text $start $end+6 "$group\n"]
file delete [file join $folder $name]
set file [open [file join $folder $name] w]
puts -nonewline $file $text
close $file
puts "views_no_scan_enable_arcs: scan_en has no arc in $name"

# List the misses that the check must report
set file [open [file join $folder expected_misses] w]
puts $file {shift model at slow: scan_en has no setup arc against scan_clk}
puts $file {shift model at slow: scan_en has no hold arc against scan_clk}
puts $file {shift at slow: scan_en has no setup check at the chip, though the flat layout has one}
puts $file {shift at slow: scan_en has no hold check at the chip, though the flat layout has one}
close $file
