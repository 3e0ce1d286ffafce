# Views without the resets' pulse width

lassign $argv source_folder folder
file delete -force $folder
file mkdir $folder

# Link every view
foreach path [glob -directory $source_folder *] {
    file link -symbolic [file join $folder [file tail $path]] [file normalize $path]
}

# Drop the resets' minimum pulse width from the functional models
# Each reset pin keeps its recovery checks, and the clock pins keep their own pulse widths.
foreach corner {slow fast} {
    set name ste_$corner.lib
    set file [open [file join $source_folder $name]]
    set text [read $file]
    close $file
    foreach reset {core_rst_n dn_rst_n up_rst_n} {
        set check [string first "related_pin : \"$reset\";\n        timing_type : min_pulse_width;" $text]
        if {$check < 0} {
            error "$reset has no pulse width in $name"
        }
        set start [string last "\n      timing() \{" $text $check]
        set end [string first "\n      \}\n" $text $check]
        set text [string replace $text $start $end+7 ""]
    }
    file delete [file join $folder $name]
    set file [open [file join $folder $name] w]
    puts -nonewline $file $text
    close $file
    puts "views_no_reset_width: the resets' pulse widths dropped from $name"
}

# List the misses that the check must report
set file [open [file join $folder expected_misses] w]
foreach corner {slow fast} {
    foreach reset {core_rst_n dn_rst_n up_rst_n} {
        puts $file "func model at $corner: $reset has no minimum low pulse width"
    }
}
close $file
