# ECO on the routed block, on its extracted parasitics. The routed clock wires are
# faster than their global routes promised, so each branch gets one more pad first.
# Slew, capacitance and hold are then repaired after that last clock change, and only
# the nets whose pins changed or moved are routed again.
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/load.tcl
source $flow_dir/eco_lib.tcl

read_db $build_dir/route.odb
set ::clock_tree_built 1
read_constraints
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal $route_layers -clock $route_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
read_spef -corner slow $build_dir/route_slow.spef
read_spef -corner fast $build_dir/route_fast.spef
source $flow_dir/clock_query.tcl
source $flow_dir/clock_balance.tcl
set clock_parasitics extracted
set block [ord::get_db_block]

set signatures_before [net_signatures $block]

check_antennas -verbose -report_file $build_dir/route_antenna.rpt
set near_gates [near_limit_gates $build_dir/route_antenna.rpt $antenna_share]

# Cells that are already placed stay where they are, so that only new cells move
set locked [lock_placed $block]
set cells_before [llength [$block getInsts]]
set pads_before $pad_count
detailed_placement
global_route -start_incremental

# Clock pads
balance_round 6 0.8
# A second round on the same extraction, with the first round's pads timed unloaded
balance_round 7 0.6
# An SRAM pin is only lifted into the window here, because a later macro clock eats
# the hold of its address and data inputs
balance_srams 0.8 $sram_eco_floor
puts "Clock ECO: [expr {$pad_count - $pads_before}] pads"

# Slew and capacitance on the extracted wires, then hold after the last clock change.
# A margin of 0.03 ns is known to leave nothing at sign-off, so hold keeps 0.1 ns. A
# hold pad must not take setup below 0.4 ns: one on rec_ready took the port path from
# about +0.5 to -0.08 ns in a trial on run r07's layout.
set eco_repair_margin 10
repair_design -slew_margin $eco_repair_margin -cap_margin $eco_repair_margin

# repair_design judges a routed net by its own wire estimate, which can stay under a
# limit that the extracted wire is over (a 1.1 mm write data net on an and2_1 in a
# trial on run r07's layout). The driver of each pin still over 95% of a limit takes
# the next drive strength of its cell, or a sg13g2_buf_4 where the cell has none.
# Rerouting moves the extracted load by a few percent: run r11 left _39881_/X at
# 302.6 fF against 300 at sign-off, after the ECO had read it under the limit.
strengthen_drivers [over_limit_pins 0.95] eco_strength
# Setup first, since a hold pad may not take a path below the floor
repair_timing -setup -setup_margin $eco_setup_floor -verbose
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_floor -verbose

# The kit's stricter antenna reading protects a gate only by a diode on its own
# net, and two SRAM inputs of run r08 reached ratios of 223 and 234 without one.
# Every SRAM input that logic drives gets a diode just outside the macro's halo.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [[$pin getInst] getMaster] }
    }
    if {$driver eq "" || [string match *tie* [$driver getName]]} continue
    lassign [$iterm getAvgXY] found x y
    if {[$macro getOrient] eq "MX"} {
      set y [expr {[$box yMax] + [um $macro_halo]}]
    } else {
      set y [expr {[$box yMin] - [um $macro_halo] - [$diode_master getHeight]}]
    }
    set diode [odb::dbInst_create $block $diode_master sram_antenna_$diodes]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr diodes
  }
}
puts "ECO antenna: $diodes diodes at SRAM inputs"

# That reading also gave 200.1 on a window tap gate (_33122_/B) of run r09, which
# check_antennas put at 199.3 of 200. A gate over 90% of the rule on the routed block
# gets a diode beside its pin.
set gate_diodes 0
set gate_diode_prefix gate_antenna
foreach name $near_gates {
  set iterm [antenna_pin $name]
  if {$iterm ne ""} { diode_beside $iterm }
}
puts "ECO antenna: $gate_diodes diodes beside gates over [expr {round($antenna_share * 100)}]% of the rule"

# A resized cell may now overlap its neighbours, so it is legalized with the new ones
release_resized $locked
detailed_placement
check_placement
report_worst_slack -max
report_worst_slack -min
puts "ECO repair: [expr {[llength [$block getInsts]] - $cells_before - ($pad_count - $pads_before)}] cells added"

# A net whose pins changed or moved loses its wires; new nets have none yet
set touched [remove_touched_wires $block $signatures_before]
release_locked $locked
global_route -end_incremental
global_connect
check_supplies
puts "ECO: $touched routed nets changed, their wires removed"

route_with_antenna_repair $build_dir/eco_drc.rpt
diodes_after_route $antenna_share $build_dir/eco_antenna.rpt $build_dir/eco_drc.rpt
write_checkpoint eco
