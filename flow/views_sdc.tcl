# Constraints of one mode as OpenSTA reads them on the routed block, for the top
source [file join [file dirname [info script]] views_corner.tcl]

read_db $::env(LAYOUT)
read_spef $::env(SPEF)
set ::clock_tree_built 1

# The budgets count from the register nearest the mean clock arrival, which the SDC picks
# on the extracted tree
read_mode_constraints $::env(MODE)
write_sdc -no_timestamp -digits 4 $::env(SDC_OUT)
