# First hold delay cell renamed as no step of the flow names a cell
# expected miss: hold_renamed: held by no stage DEF

# Pick the first hold delay cell by name
set candidates {}
foreach inst [$block getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]] && [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
        lappend candidates [list [$inst getName] $inst]
    }
}
if {![llength $candidates]} {
    error "cannot run: the layout holds no hold delay cell"
}
lassign [lindex [lsort -dictionary -index 0 $candidates] 0] name renamed

# Rename it
$renamed rename hold_renamed
report_line "case: renamed $name ([[$renamed getMaster] getName]) to hold_renamed"
