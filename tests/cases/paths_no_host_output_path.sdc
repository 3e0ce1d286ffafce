# Functional constraints with the host outputs untimed

source [file join [file dirname [info script]] .. .. constraints func.sdc]

# Host outputs
# A false path to every host output leaves the host output group without a path.
set_false_path -to [get_ports {host_out_data[*] host_out_valid host_in_ready}]
