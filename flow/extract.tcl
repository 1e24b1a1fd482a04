# Slow-corner parasitics of a routed database, in a session of its own, because
# extraction drops the router's patches from the database it runs on
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/load.tcl

read_db $::env(LAYOUT)
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $::env(SPEF)
