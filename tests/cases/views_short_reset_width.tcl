# Views with a short reset pulse width

lassign $argv source_folder folder
file delete -force $folder
file mkdir $folder

# Link every view
foreach path [glob -directory $source_folder *] {
    file link -symbolic [file join $folder [file tail $path]] [file normalize $path]
}

# Shorten the pulse width of dn_rst_n in the slow model to 40 ns
set name ste_slow.lib
set file [open [file join $source_folder $name]]
set text [read $file]
close $file
set start [string first "pin(\"dn_rst_n\")" $text]
set end [string first "\n    \}\n" $text $start]
if {$start < 0 || $end < 0} {
    error "no pin dn_rst_n in $name"
}
set group [string range $text $start $end]
if {![regexp -indices {min_pulse_width;\s+fall_constraint\(scalar\) \{\s+values\("([0-9.]+)"} $group -> value]} {
    error "dn_rst_n has no pulse width in $name"
}
set group [string replace $group {*}$value 40.000]
set text [string replace $text $start $end $group]
file delete [file join $folder $name]
set file [open [file join $folder $name] w]
puts -nonewline $file $text
close $file
puts "views_short_reset_width: dn_rst_n has a minimum low pulse of 40 ns in $name"

# List the misses that the check must report
set file [open [file join $folder expected_misses] w]
puts $file {func model at slow: dn_rst_n minimum low pulse width 40\.000 ns, not [0-9.]+ ns}
close $file
