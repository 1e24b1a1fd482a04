# Global route, antenna repair and detailed route
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/load.tcl

read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_constraints
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal $route_layers -clock $route_layers

# Lower Metal2 and Metal3 capacity keeps the detailed router out of crowded pin layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $build_dir/congestion.rpt -verbose
write_checkpoint grt

# The tree was padded on placement estimates. Routed clock wires are faster, and
# not by the same amount on every branch, so the pads are topped up from the
# global routes, each round routed before the next one measures.
source $flow_dir/clock_query.tcl
source $flow_dir/clock_balance.tcl
set clock_parasitics global_routing
# The placer's grid must exist before a cell is inserted under incremental routing
detailed_placement
foreach round {4 5} {
  global_route -start_incremental
  balance_round $round 0.6
  global_route -end_incremental
}
global_route -start_incremental
balance_srams 0.6
global_route -end_incremental
measure

# Repair on global-route parasitics: SRAM input hold is up to 1 ns, and the tree's
# repair ran on placement estimates only
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $route_repair_margin -cap_margin $route_repair_margin
repair_timing -setup -verbose
# Cells on paths with more setup slack than the closing margin are downsized, ahead of
# the hold repair, so that power is not spent where timing does not need it
repair_timing -recover_power 100 -setup_margin $recover_power_margin -verbose
repair_timing -hold -hold_margin $route_hold_margin -verbose
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_checkpoint grt_repaired

repair_antennas -iterations 5 -ratio_margin 30
check_antennas

detailed_route \
  -output_drc $build_dir/route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
# Rerouted nets can break the antenna rule again, so repair and route until clean
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas]
  puts "Antenna round $round: $violations nets"
  if {$violations == 0} break
  repair_antennas -iterations 3 -ratio_margin 30
  detailed_route -output_drc $build_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
}
write_checkpoint route
