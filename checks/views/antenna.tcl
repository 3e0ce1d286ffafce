# Antenna areas of the abstract's pins

source [file join [file dirname [info script]] .. common.tcl]
set lef [file join [check_setting VIEWS_FOLDER] ste.lef]
set section [check_setting VIEWS_SECTION]
if {![file isfile $lef]} {
    error "cannot run: no view $lef"
}
puts "check-views: antenna areas of $lef"
report_line "## Antenna areas"
report_line "abstract: $lef"
read_design

# Read the abstract's pins
# Each signal pin holds the gate and diffusion area that its net reaches inside the block, given on the
# highest layer that the net uses there, beside the net's own metal on each layer. The areas of a pin are
# summed over its statements.
set file [open $lef]
set lines [split [read $file] "\n"]
close $file
set abstract {}
set name ""
foreach line $lines {
    if {[regexp {^  PIN (\S+)$} $line -> name]} {
        set gate 0.0
        set diffusion 0.0
        set area_layers {}
        set pin_layer ""
    } elseif {$name eq ""} {
        continue
    } elseif {[regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.]+)\s+LAYER\s+(\S+)\s*;} $line -> kind area layer]} {
        if {$kind eq "GATE"} {
            set gate [expr {$gate + $area}]
        } else {
            set diffusion [expr {$diffusion + $area}]
        }
        dict set area_layers $layer 1
    } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        if {$pin_layer eq ""} {
            set pin_layer $layer
        }
    } elseif {$line eq "  END $name"} {
        dict set abstract $name [list $gate $diffusion [join [dict keys $area_layers] ,] $pin_layer]
        set name ""
    }
}

# Name a port's group
proc port_group {name} {
    regsub {\[[0-9]+\]} $name {[*]} group
    return $group
}

# Sum the kit's areas over each port's net
# A cell input gives its gate area and a driver or diode its diffusion area, as the kit's cell LEF states them.
set rows {}
set groups {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set port [$bterm getName]
    set direction [string tolower [$bterm getIoType]]
    set gate 0.0
    set diffusion 0.0
    set cells {}
    set diode 0
    foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        set pin_gate 0.0
        if {[$mterm hasDefaultAntennaModel]} {
            foreach entry [[$mterm getDefaultAntennaModel] getGateArea] {
                set pin_gate [expr {$pin_gate + [lindex $entry 0]}]
            }
        }
        set pin_diffusion 0.0
        foreach entry [$mterm getDiffArea] {
            set pin_diffusion [expr {$pin_diffusion + [lindex $entry 0]}]
        }
        set cell "[[$mterm getMaster] getName]/[$mterm getName]"
        if {$pin_gate == 0.0 && $pin_diffusion == 0.0} {
            error "cannot run: $cell on the net of $port has no antenna area in its cell view"
        }
        set gate [expr {$gate + $pin_gate}]
        set diffusion [expr {$diffusion + $pin_diffusion}]
        if {[string match pin_diode_* [[$iterm getInst] getName]]} {
            set diode 1
        }
        lappend cells $cell
    }

    # Compare with the abstract
    if {![dict exists $abstract $port]} {
        report_miss "abstract has no pin $port"
        continue
    }
    lassign [dict get $abstract $port] lef_gate lef_diffusion area_layers pin_layer
    set verdict agrees
    if {$lef_gate == 0.0 && $lef_diffusion == 0.0} {
        set verdict "no antenna area"
    } elseif {abs($lef_gate - $gate) > 0.00005 || abs($lef_diffusion - $diffusion) > 0.00005} {
        set verdict differs
    }
    if {$verdict ne "agrees"} {
        report_miss [format "abstract pin %s has %.4f um2 of gate and %.4f um2 of diffusion, the layout %.4f and %.4f" \
            $port $lef_gate $lef_diffusion $gate $diffusion]
    }
    lappend rows [list $port $direction $pin_layer [fixed $gate 4] [fixed $diffusion 4] $area_layers $diode \
        [join [lsort $cells] " "] $verdict]

    # Count the pins by group
    set key [list [port_group $port] $direction]
    dict update groups $key entry {
        dict incr entry pins
        dict incr entry diodes $diode
        dict incr entry faults [expr {$verdict ne "agrees"}]
        dict lappend entry gate $gate
        dict lappend entry diffusion $diffusion
    }
}
if {![llength $rows]} {
    error "cannot run: the design has no signal port"
}

# Write the table of every pin and the summary by group
set file [open [file rootname $section].tsv w]
puts $file [join {pin direction "pin layer" "gate um2" "diffusion um2" "abstract layers" "pin diode" "cell pins" verdict} "\t"]
foreach row [lsort -dictionary -index 0 $rows] {
    puts $file [join $row "\t"]
}
close $file
proc span {values} {
    set values [lsort -real $values]
    if {[lindex $values 0] == [lindex $values end]} {
        return [fixed [lindex $values 0] 4]
    }
    return "[fixed [lindex $values 0] 4] to [fixed [lindex $values end] 4]"
}
set summary {}
foreach key [lsort -dictionary [dict keys $groups]] {
    set entry [dict get $groups $key]
    lappend summary [list {*}$key [dict get $entry pins] [span [dict get $entry gate]] \
        [span [dict get $entry diffusion]] [dict get $entry diodes] [dict get $entry faults]]
}
report_table {ports direction pins "gate um2" "diffusion um2" "pin diodes" "differ from the layout"} $summary
report_line "Every pin in [file rootname $section].tsv."
report_line

set file [open $section w]
puts $file [join $check_lines "\n"]
close $file
puts "check-views: antenna areas of [llength $rows] pins compared, $check_misses misses"
