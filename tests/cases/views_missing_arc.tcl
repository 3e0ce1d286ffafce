# Views without a capture arc

lassign $argv source_folder folder
file delete -force $folder
file mkdir $folder

# Link every view
foreach path [glob -directory $source_folder *] {
    file link -symbolic [file join $folder [file tail $path]] [file normalize $path]
}

# Drop the checks of dn_data[5] from the functional models
# The pin keeps its capacitance, so only its setup and hold against dn_fclk go.
foreach corner {slow fast} {
    set name ste_$corner.lib
    set file [open [file join $source_folder $name]]
    set text [read $file]
    close $file
    set start [string first "pin(\"dn_data\[5\]\")" $text]
    set end [string first "\n    \}\n" $text $start]
    if {$start < 0 || $end < 0} {
        error "no pin dn_data\[5\] in $name"
    }
    set group [string range $text $start $end]
    set first [string first "      timing() \{" $group]
    if {$first < 0} {
        error "dn_data\[5\] has no arc in $name"
    }
    set group "[string range $group 0 $first-1]    \}"
    set text [string replace $text $start $end+6 "$group\n"]
    file delete [file join $folder $name]
    set file [open [file join $folder $name] w]
    puts -nonewline $file $text
    close $file
    puts "views_missing_arc: dn_data\[5\] has no arc in $name"
}

# List the misses that the check must report
set file [open [file join $folder expected_misses] w]
puts $file {func model at slow: dn_data\[5\] has no setup arc against dn_fclk}
puts $file {func model at fast: dn_data\[5\] has no hold arc against dn_fclk}
puts $file {func at slow: dn_data\[5\] has no setup check at the chip}
puts $file {func at fast: dn_data\[5\] has no hold check at the chip}
close $file
