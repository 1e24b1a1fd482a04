# One repair round of the PHOTONS ECO, or its fill and outputs, in a session of its own on
# a saved layout and its extraction. The timer of a session that has repaired and
# routed read 0.29 ns of setup slack where a fresh one read -0.12 ns on the same layout
# and parasitics, so every round starts afresh.
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/load.tcl
source $flow_dir/eco_photon_common.tcl
source $flow_dir/clock_query.tcl

set name $::env(ECO_ROUND)
set round $::env(ECO_ROUND_NUMBER)
set last $::env(ECO_LAST)
set start_setup $::env(ECO_START_SETUP)
set start_hold $::env(ECO_START_HOLD)
open_layout $build_dir/eco_pc_$name.odb
set block [ord::get_db_block]
set db [ord::get_db]
lassign [start_record $::env(ECO_START)] start_cells start_connections start_pins start_wires
set new_names [dict create]
foreach inst_name [read_names $::env(ECO_LISTS)/new_flops.txt] { dict set new_names $inst_name 1 }
set swept [dict create]
foreach inst_name [read_names $::env(ECO_LISTS)/swept_cells.txt] { dict set swept $inst_name 1 }
# Placement estimates first, so that the resizer estimates the nets it makes. The SPEF
# then replaces them on every extracted net.
estimate_parasitics -placement
read_spef -corner slow $build_dir/eco_pc_${name}_slow.spef
read_spef -corner fast $build_dir/eco_pc_${name}_fast.spef

set setup_floor 0.4
# Targets, or the start's own slack where that is lower, since repair is held to the
# nets that the ECO changed
set setup_target 0.1
set hold_target 0.05
set repair_margin 10
set diode_master [$db findMaster sg13g2_antennanp]
set added_diodes {}

set setup [worst_slack max slow]
set hold [worst_slack min fast]
lassign [limit_violations] slew capacitance fanout
# The count first, since check_antennas without -report_file empties the verbose report
set antennas [check_antennas]
set near_gates [near_limit_gates_without_diode $name]
puts [format "ECO check after %s: setup %.3f ns (slow), hold %.3f ns (fast), %d slew, %d capacitance, %d fanout, %d antenna violations, %d gates without a diode over %d%% of the antenna rule" \
  $name $setup $hold $slew $capacitance $fanout $antennas [llength $near_gates] [expr {round(100 * $antenna_share)}]]
set clean [expr {$setup >= min($setup_target, $start_setup) && $hold >= min($hold_target, $start_hold) - 0.001
  && !($slew + $capacitance + $fanout + $antennas) && ![llength $near_gates]}]

if {!$clean && !$last} {
  set round_started [clock seconds]
  set cells_before [llength [$block getInsts]]
  set pins_before [dict create]
  foreach net [signal_nets $block] {
    dict set pins_before [$net getName] [pin_signature $net]
  }

  # The resizer's rebuffering reads the global router's pin grid, which only an open
  # incremental route sets up in a fresh session (signal 11 in getPinGridPositions without it)
  global_route -start_incremental

  # Repair is held to the nets that the ECO changed: every start net whose pins are still
  # the start's is dont_touch meanwhile. Start cells can't be held the same way, because
  # the resizer then stops (RSZ-3006) on a net with a dont_touch load.
  set held {}
  foreach net [signal_nets $block] {
    set net_name [$net getName]
    if {[dict exists $start_pins $net_name] && [dict get $start_pins $net_name] eq [pin_signature $net]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  repair_design -slew_margin $repair_margin -cap_margin $repair_margin

  # The driver of a pin still over 95% of a limit on the extraction gets the next drive
  # strength if it is new, or a buffer after it if it is a start cell
  set driven {}
  set strengthened 0
  foreach pin_name [over_limit_pins 0.95] {
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [dict exists $driven [$net getName]]} continue
    # A held start net keeps the start's pins and wires, which sign-off passed, and the
    # resizer can't buffer it (RSZ-3003 on set_read_data[119] in run r13)
    if {[$net isDoNotTouch]} continue
    set driver [net_driver $net]
    if {$driver eq ""} continue
    dict set driven [$net getName] 1
    set inst [$driver getInst]
    set master [stronger_master [$inst getMaster]]
    if {$master ne "" && ![dict exists $start_cells [$inst getName]]} {
      $inst swapMaster $master
    } else {
      lassign [inst_point $inst] x y
      insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -location [list [expr {$x + 4}] $y] \
        -buffer_name eco_pc_strength_$round\_$strengthened -net_name eco_pc_strength_net_$round\_$strengthened
    }
    incr strengthened
  }
  # Setup repair sizes only. Its rebuffering builds trees from global routes, which stopped
  # it on this block (RSZ-0074) or crashed it; the new logic's paths closed by sizing.
  repair_timing -setup -setup_margin $setup_floor -skip_buffering -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
  repair_timing -hold -hold_margin $route_hold_margin -setup_margin $setup_floor -verbose
  foreach net $held { $net setDoNotTouch 0 }

  lassign [settle_resized] kept reverted
  puts "ECO round $round: start cells resized in place $kept, resizes undone $reverted"

  foreach iterm $near_gates {
    set inst [$iterm getInst]
    lassign [pin_point $iterm] x y
    set diode [odb::dbInst_create $block $diode_master eco_pc_antenna_${round}_[llength $added_diodes]]
    [$diode findITerm A] connect [$iterm getNet]
    $diode setLocation $x [lindex [$inst getLocation] 1]
    $diode setPlacementStatus PLACED
    lappend added_diodes $diode
  }
  global_connect
  legalize
  global_route -end_incremental
  set dropped [drop_changed_wires $pins_before]
  route_global
  set drc [route_detailed round_$round]
  write_db $build_dir/eco_pc_round_$round.odb
  puts [format "ECO round %d: %d cells added, %d drivers strengthened, %d diodes, %d nets to route, %d DRC markers (%d s)" \
    $round [expr {[llength [$block getInsts]] - $cells_before}] $strengthened [llength $near_gates] $dropped $drc \
    [expr {[clock seconds] - $round_started}]]

  puts "ECO state: repaired"
  exit
}
if {!$clean} {
  puts "ECO repair: not clean after the last round"
}

# 6. Fill and outputs
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
check_supplies
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# GDS as the release streams it, through a copy of the platform's layer technology that names our LEF files
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set stream [open $platform_dir/sg13g2.lyt]
set lyt [read $stream]
close $stream
set lef_entries ""
foreach lef [list $tech_lef $cell_lef $kit_dir/sg13g2_sram/lef/$sram_2p.lef $kit_dir/sg13g2_sram/lef/$sram_1p.lef] {
  append lef_entries "<lef-files>$lef</lef-files>"
}
set lyt [string map [list <lef-files></lef-files> $lef_entries <map-file>sg13g2.map</map-file> <map-file>$platform_dir/sg13g2.map</map-file>] $lyt]
set stream [open $build_dir/stream.lyt w]
puts -nonewline $stream $lyt
close $stream
set layouts [list $kit_dir/sg13g2_stdcell/gds/sg13g2_stdcell.gds $kit_dir/sg13g2_sram/gds/$sram_2p.gds $kit_dir/sg13g2_sram/gds/$sram_1p.gds]
exec klayout -zz -rd design_name=$design_name -rd in_def=$build_dir/final.def -rd in_files=[join $layouts] \
  -rd out_file=$build_dir/final.gds -rd tech_file=$build_dir/stream.lyt -rd layer_map=$platform_dir/sg13g2.map \
  -r $flow_dir/stream.py >& $build_dir/eco_pc_gds.log
puts "ECO outputs: final.odb, final.def, final.v, final.gds"

# Report against the start
set added {}
set resized {}
set rewired {}
foreach inst [$block getInsts] {
  set inst_name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill* $master]} continue
  if {![dict exists $start_cells $inst_name]} {
    lappend added $inst_name
    continue
  }
  if {[lindex [dict get $start_cells $inst_name] 0] ne $master} { lappend resized $inst_name }
  if {[dict get $start_connections $inst_name] ne [cell_connections $inst]} { lappend rewired $inst_name }
}
set rerouted [dict size [rerouted_nets]]
set removed [dict size $swept]
set arrivals [dict values [core_arrivals]]
report_check_types -max_slew -max_capacitance -max_fanout -max_count 1 -digits 3
puts [format "ECO result: %d cells added (fill aside), %d removed, %d resized, 0 moved, %d start cells with changed connections, %d nets rerouted" \
  [llength $added] $removed [llength $resized] [llength $rewired] $rerouted]
puts [format "ECO result: setup %.3f ns at slow, hold %.3f ns at fast, clk_core insertion %.3f to %.3f ns (extracted, slow)" \
  $setup $hold [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

# Names for the sign-off configuration's [frozen] except: new flops, clock cells and swept
# cells. Start cells that were resized or rewired in place are no change of placement or
# tree to sign-off, which fails an except name that matches nothing (run r13).
set except {}
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]] && [[$inst getMaster] isSequential] || [string match eco_pc_clock_* [$inst getName]]} {
    lappend except [$inst getName]
  }
}
lappend except {*}[dict keys $swept]
set stream [open $build_dir/eco_pc_frozen_except.txt w]
puts $stream [join [lsort -unique $except] "\n"]
close $stream
set stream [open $build_dir/eco_pc_added.txt w]
puts $stream [join [lsort $added] "\n"]
close $stream
puts "ECO state: finished"
