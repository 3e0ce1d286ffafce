# Fill joined to ground

source [file join [file dirname [info script]] steps.tcl]

# Write a copy with grounded fill
# Sign-off extracts this copy as it does the layout, and so times the fill as grounded metal.
read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
ground_fill
write_def $::env(FLOW_OUTPUT).def
