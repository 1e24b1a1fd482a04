# Clock trees, then setup and hold repair with propagated clocks
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/load.tcl

read_db $build_dir/placed.odb
read_constraints
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal $route_layers -clock $route_layers

# The kit limits every net to a fanout of 8, the clock nets included
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 \
  -balance_levels
repair_clock_nets
detailed_placement

# Port budgets follow the tree, so the SDC is read again with propagated clocks
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_latency -clock clk_core
report_clock_skew

repair_timing -setup -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_checkpoint cts
