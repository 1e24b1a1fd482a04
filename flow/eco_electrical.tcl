# An electrical round on the ECO's routed result, read on its own extraction. The ECO
# judges slew and capacitance before its last routes, and those routes can lengthen a
# net: on run r18's layout, the SRAM diodes' reroute took the code memory's A_ADDR[0]
# net from 38 to 65 fF and its slew from 0.42 to 0.68 ns against the slow corner's
# limit of 0.595 ns. The driver of each pin over 90% of a slew or capacitance limit
# takes the next drive strength, the changed nets are routed again, and the caller
# extracts the result for the next round. A clock branch whose latest flop reads
# above the ceiling gets a shorter pad in the same round. A round that finds neither
# changes nothing; a fourth round that still finds one stops the stage.
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/load.tcl
source $flow_dir/eco_lib.tcl

set round $::env(ECO_ROUND)
set electrical_share 0.9
set last_round 3
# The chip's fill took the latest clk_core flop of the r22 layout 43 ps later (fill
# measurement), and trial r23 read the code memory's branch at 2.679 ns without fill,
# against the specification's 2.7 ns. A branch whose latest flop reads above the
# ceiling gets a shorter pad, if its earliest flop stays above the floor.
set insertion_ceiling 2.62
set insertion_trim_floor 2.35
set trim_hold_margin 0.07

read_db $build_dir/eco.odb
set ::clock_tree_built 1
read_constraints
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal $route_layers -clock $route_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
read_spef -corner slow $build_dir/eco_slow.spef
read_spef -corner fast $build_dir/eco_fast.spef
source $flow_dir/clock_query.tcl
source $flow_dir/clock_balance.tcl
set clock_parasitics extracted
set block [ord::get_db_block]

set signatures_before [net_signatures $block]
set locked [lock_placed $block]
set trimmed [trim_late_branches $insertion_ceiling $insertion_trim_floor]

set pins [over_limit_pins $electrical_share]
set share_text "[expr {round($electrical_share * 100)}]% of a slew or capacitance limit"
if {![llength $pins] && !$trimmed} {
  puts "ECO electrical round $round: no pin over $share_text, no late clock branch"
  exit
}
puts "ECO electrical round $round: [llength $pins] pins over $share_text: [join $pins {, }]; $trimmed clock branches trimmed"
if {$round > $last_round} {
  utl::error FLW 77 "pins over $share_text or late clock branches after $last_round electrical rounds: [join $pins {, }]"
}

global_route -start_incremental
set changed [strengthen_drivers $pins eco_electrical_${round}]
# A trimmed branch clocks earlier, which takes hold from the paths that leave it. Only
# those are repaired here, with a margin that sign-off reads about 12 ps lower (run r22
# read +0.082 ns in the flow and +0.070 ns in sign-off), so that the round adds few cells.
if {$trimmed} {
  repair_timing -hold -hold_margin $trim_hold_margin -setup_margin $eco_setup_floor -verbose
}
release_resized $locked
detailed_placement
check_placement
set touched [remove_touched_wires $block $signatures_before]
release_locked $locked
global_route -end_incremental
global_connect
check_supplies
puts "ECO electrical round $round: $changed drivers changed, $touched routed nets lost their wires"

set gate_diodes 0
set gate_diode_prefix gate_antenna_electrical_${round}
route_with_antenna_repair $build_dir/eco_drc.rpt
diodes_after_route $antenna_share $build_dir/eco_antenna.rpt $build_dir/eco_drc.rpt
report_worst_slack -max
report_worst_slack -min
write_checkpoint eco
