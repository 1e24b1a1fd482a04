# Parasitics of a routed database for each corner, in a session of its own, because
# extraction drops the router's patches from the database it runs on
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/load.tcl
source $flow_dir/extraction.tcl

read_db $::env(LAYOUT)
write_corner_spefs $::env(SPEF_PREFIX)
