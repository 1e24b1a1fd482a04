# Clock trees, then setup and hold repair with propagated clocks
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/load.tcl

read_db $build_dir/placed.odb
read_constraints
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal $route_layers -clock $route_layers

# Planned trunks first, then local trees below each regional gate and tap. The kit
# limits every net to a fanout of 8, the clock nets included. A cap derate of 1 lets
# the tree builder pick the smallest buffer that drives a leaf's load, where its
# default picks sg13g2_buf_8 for every leaf.
source $flow_dir/clock_trunk.tcl
clock_tree_synthesis \
  -clk_nets [join $tap_nets] \
  -root_buf sg13g2_buf_8 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -sink_buffer_max_cap_derate 1.0 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -balance_levels
source $flow_dir/clock_balance.tcl
place_leaf_gates
foreach net $tap_nets {
  split_fanout [[ord::get_db_block] findNet $net]
}
detailed_placement
write_checkpoint cts_tree

# Port budgets follow the tree, so the SDC is read again with propagated clocks
set ::clock_tree_built 1
read_constraints

# Leaves are sized for a slew of 0.15 ns at the slow corner. On release 1.2's block that
# read up to 0.124 ns at typical on global routes, under the 0.15 ns that sign-off allows
# there. Level buffers stay sg13g2_buf_8, because the correlator's gate has no pad
# above it: sg13g2_buf_4 levels put its flops at 2.417 to 2.697 ns in this stage.
size_clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} 0.15 {sg13g2_buf_8} 0.15

# Padding in rounds, each with the last one's cells placed and measured
balance_round 1 1.0
balance_round 2 0.6
balance_round 3 0.6
balance_srams 0.8
balance_srams 0.6
measure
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
