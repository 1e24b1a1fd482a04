# Clock ECO on the routed block. The routed clock wires are faster than their
# global routes promised, so each branch gets one more pad, measured on the
# extracted parasitics, and only the touched nets are routed again.
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/load.tcl

read_db $build_dir/route.odb
set ::clock_tree_built 1
read_constraints
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal $route_layers -clock $route_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
read_spef -corner slow $build_dir/route_slow.spef
source $flow_dir/clock_query.tcl
source $flow_dir/clock_balance.tcl
set clock_parasitics extracted
set block [ord::get_db_block]

# Cells that are already placed stay where they are, so that only the pads move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set nets_before [llength [$block getNets]]
set pads_before $pad_count
detailed_placement
global_route -start_incremental
balance_round 6 0.8
# A second round on the same extraction, with the first round's pads timed unloaded
balance_round 7 0.6
# An SRAM pin is only lifted into the window here, because a later macro clock eats
# the hold of its address and data inputs, which repair fixed before routing
balance_srams 0.8 $sram_eco_floor

# The nets that now end at a pad lose their old wires, which still reach the pin
# that the pad took over
set touched 0
foreach inst [$block getInsts] {
  if {![string match clock_pad_* [$inst getName]] || [$inst getPlacementStatus] eq "LOCKED"} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
global_connect
check_supplies
puts "Clock ECO: [expr {$pad_count - $pads_before}] pads, $touched wires removed"

detailed_route -output_drc $build_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas]
  puts "Antenna round $round: $violations nets"
  if {$violations == 0} break
  repair_antennas -iterations 3 -ratio_margin 30
  detailed_route -output_drc $build_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
}
write_checkpoint eco
