# Views whose input pins lack their diodes

lassign $argv source_folder folder
file delete -force $folder
file mkdir $folder

# Link every view
foreach path [glob -directory $source_folder *] {
    file link -symbolic [file join $folder [file tail $path]] [file normalize $path]
}

# Drop the diffusion area of every input pin
# The pins keep their gate area and the block's own metal, so the abstract reads as if no input net had a
# diode, and so does the pin of the long chip wire.
set file [open [file join $source_folder ste.lef]]
set lines [split [read $file] "\n"]
close $file
set kept {}
set input 0
set dropped 0
foreach line $lines {
    if {[regexp {^  PIN } $line]} {
        set input 0
    } elseif {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
        set input 1
    }
    if {$input && [regexp {^\s*ANTENNADIFFAREA\s} $line]} {
        incr dropped
        continue
    }
    lappend kept $line
}
if {!$dropped} {
    error "no input pin in ste.lef has an ANTENNADIFFAREA"
}
file delete [file join $folder ste.lef]
set file [open [file join $folder ste.lef] w]
puts -nonewline $file [join $kept "\n"]
close $file
puts "views_no_input_diffusion: $dropped ANTENNADIFFAREA lines of input pins dropped from ste.lef"

# List the misses that the check must report
set file [open [file join $folder expected_misses] w]
puts $file {abstract pin \S+ has [0-9.]+ um2 of gate and 0\.0000 um2 of diffusion, the layout [0-9.]+ and 2\.0154}
puts $file {the long chip wire to \S+ breaks the antenna ratio}
close $file
