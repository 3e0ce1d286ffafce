# Views with late reset and scan enable arcs

lassign $argv source_folder folder
file delete -force $folder
file mkdir $folder

# Link every view
foreach path [glob -directory $source_folder *] {
    file link -symbolic [file join $folder [file tail $path]] [file normalize $path]
}

# Add 0.2 ns to every table value of a pin's arcs against one related pin
proc add_to_arcs {text pin related} {
    set start [string first "pin(\"$pin\")" $text]
    set end [string first "\n    \}\n" $text $start]
    if {$start < 0 || $end < 0} {
        error "no pin $pin"
    }
    set lines {}
    set inside 0
    set changed 0
    foreach line [split [string range $text $start $end] "\n"] {
        if {$line eq "      timing() \{"} {
            set inside 0
        } elseif {$line eq "        related_pin : \"$related\";"} {
            set inside 1
            incr changed
        } elseif {$inside && [regexp {^(\s*(?:values\()?")([-0-9.,]+)(".*)$} $line -> head numbers tail]} {
            set later [lmap value [split $numbers ,] {format %.5f [expr {$value + 0.2}]}]
            set line "$head[join $later ,]$tail"
        }
        lappend lines $line
    }
    if {!$changed} {
        error "$pin has no arc against $related"
    }
    return [string replace $text $start $end [join $lines "\n"]]
}

# Make the clear arcs of core_rst_n at host_out_valid and the checks of scan_en late
# The slow functional model and the fast shift model are changed.
foreach {name pin related} {
    ste_slow.lib host_out_valid core_rst_n
    ste_shift_fast.lib scan_en scan_clk
} {
    set file [open [file join $source_folder $name]]
    set text [read $file]
    close $file
    set text [add_to_arcs $text $pin $related]
    file delete [file join $folder $name]
    set file [open [file join $folder $name] w]
    puts -nonewline $file $text
    close $file
    puts "views_late_arcs: the arcs of $pin against $related are 0.2 ns late in $name"
}

# List the misses that the check must report
set file [open [file join $folder expected_misses] w]
puts $file {func at slow: core_rst_n early arrival at host_out_valid differs from the flat layout by 0\.[12][0-9]+ ns}
puts $file {func at slow: core_rst_n late arrival at host_out_valid differs from the flat layout by 0\.[12][0-9]+ ns}
puts $file {shift at fast: scan_en setup slack differs from the flat layout by -0\.[12][0-9]+ ns}
puts $file {shift at fast: scan_en hold slack differs from the flat layout by -0\.[12][0-9]+ ns}
close $file
