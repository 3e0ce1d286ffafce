# Fill joined to ground

# Write a copy with grounded fill
# Sign-off extracts this copy as it does the layout, and so times the fill as grounded metal. The steps read
# the database unit when they are sourced, so the database comes first.
read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
source [file join [file dirname [info script]] steps.tcl]
ground_fill
write_def $::env(FLOW_OUTPUT).def
