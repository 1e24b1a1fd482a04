# ECO on the routed block, on its extracted parasitics. The routed clock wires are
# faster than their global routes promised, so each branch gets one more pad first.
# Slew, capacitance and hold are then repaired after that last clock change, and only
# the nets whose pins changed or moved are routed again.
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
read_spef -corner fast $build_dir/route_fast.spef
source $flow_dir/clock_query.tcl
source $flow_dir/clock_balance.tcl
set clock_parasitics extracted
set block [ord::get_db_block]

# Every pin of a routed net, with its cell, place and orientation
proc net_signatures {block} {
  set signatures {}
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL"} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
set signatures_before [net_signatures $block]

# Gate pins whose cumulative antenna ratio on some layer is over this share of the rule
# there, with no diode of their own, from check_antennas' verbose report
proc near_limit_gates {report share} {
  set stream [open $report]
  set pins {}
  set ratio ""
  set read 0
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
      incr read
      set ratio ""
    } elseif {[regexp {Cumulative area ratio:\s+([0-9.]+)} $line -> ratio]} {
    } elseif {[regexp {Required ratio:\s+([0-9.]+) \(Cumulative area\)} $line -> required] && $ratio ne ""} {
      if {$required > 0 && $ratio > $share * $required} {
        dict set pins $pin 1
      }
      set ratio ""
    }
  }
  close $stream
  # A report without gates is no reading: a check_antennas without -report_file
  # empties the last report file
  if {!$read} {
    utl::error FLW 75 "antenna report $report names no gate pin"
  }
  return [dict keys $pins]
}
set antenna_share 0.9
check_antennas -verbose -report_file $build_dir/route_antenna.rpt
set near_gates [near_limit_gates $build_dir/route_antenna.rpt $antenna_share]

# Cells that are already placed stay where they are, so that only new cells move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
    dict set locked_masters [$inst getName] [[$inst getMaster] getName]
  }
}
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
set eco_hold_margin 0.1
set eco_setup_floor 0.4
repair_design -slew_margin $eco_repair_margin -cap_margin $eco_repair_margin

# repair_design judges a routed net by its own wire estimate, which can stay under a
# limit that the extracted wire is over (a 1.1 mm write data net on an and2_1 in a
# trial on run r07's layout). The driver of each pin still over 95% of a limit takes
# the next drive strength of its cell, or a sg13g2_buf_4 where the cell has none.
# Rerouting moves the extracted load by a few percent: run r11 left _39881_/X at
# 302.6 fF against 300 at sign-off, after the ECO had read it under the limit.
proc over_limit_pins {share} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -max_count 1000 -digits 4
  set report [utl::teeStringEnd]
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+/\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \((VIOLATED|MET)\)} $line -> name limit value]
        && $value > $share * $limit} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

proc stronger_master {master} {
  if {![regexp {^(.*_)([0-9]+)$} [$master getName] -> stem drive]} {
    return ""
  }
  set best ""
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {[regexp "^[string map {. \\.} $stem](\[0-9\]+)\$" [$candidate getName] -> strength]
          && $strength > $drive && ($best eq "" || $strength < [lindex $best 0])} {
        set best [list $strength $candidate]
      }
    }
  }
  return [lindex $best 1]
}

set strengthened 0
set driven {}
foreach name [over_limit_pins 0.95] {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  set driver ""
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { set driver $pin }
  }
  if {$driver eq "" || [dict exists $driven [$net getName]]} continue
  dict set driven [$net getName] 1
  set inst [$driver getInst]
  set master [stronger_master [$inst getMaster]]
  # A larger cell is free to move while it is legalized; a fixed one gets a buffer
  if {$master ne "" && [$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "FIXED"} {
    puts "ECO strength: [$inst getName] [[$inst getMaster] getName] to [$master getName] for $name"
    $inst swapMaster $master
    $inst setPlacementStatus PLACED
  } else {
    lassign [inst_point $inst] x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -location [list [expr {$x + 4}] $y] \
      -buffer_name eco_strength_$strengthened -net_name eco_strength_net_$strengthened
    puts "ECO strength: sg13g2_buf_4 after [$inst getName] for $name"
  }
  incr strengthened
}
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
foreach name $near_gates {
  regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 53 "antenna report names $name, which is not a connected pin"
  }
  lassign [$iterm getAvgXY] found x y
  set diode [odb::dbInst_create $block $diode_master gate_antenna_$gate_diodes]
  [$diode findITerm A] connect [$iterm getNet]
  $diode setLocation $x [lindex [$inst getLocation] 1]
  $diode setPlacementStatus PLACED
  incr gate_diodes
}
puts "ECO antenna: $gate_diodes diodes beside gates over [expr {round($antenna_share * 100)}]% of the rule"

# A resized cell may now overlap its neighbours, so it is legalized with the new ones
foreach inst $locked {
  if {[[$inst getMaster] getName] ne [dict get $locked_masters [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
check_placement
report_worst_slack -max
report_worst_slack -min
puts "ECO repair: [expr {[llength [$block getInsts]] - $cells_before - ($pad_count - $pads_before)}] cells added"

# A net whose pins changed or moved loses its wires; new nets have none yet
set signatures_after [net_signatures $block]
set touched 0
dict for {name pins} $signatures_before {
  if {![dict exists $signatures_after $name] || [dict get $signatures_after $name] ne $pins} {
    set net [$block findNet $name]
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
puts "ECO: $touched routed nets changed, their wires removed"

detailed_route -output_drc $build_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas]
  puts "Antenna round $round: $violations nets"
  if {$violations == 0} break
  repair_antennas -iterations 3 -ratio_margin 30
  detailed_route -output_drc $build_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
}

# The last route can leave a gate over the share that had no diode before it: a clean
# rebuild of release 1.1 left hold4425/A at 196.6 of 200 here, which read 200.5 in the
# stricter antenna reading. Each such gate gets a diode beside its pin and its net is
# routed again, until none is left.
proc gates_without_diode {pins} {
  set block [ord::get_db_block]
  set found {}
  foreach name $pins {
    regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 53 "antenna report names $name, which is not a connected pin"
    }
    set diode 0
    foreach other [[$iterm getNet] getITerms] {
      if {[[[$other getInst] getMaster] getName] eq "sg13g2_antennanp"} { set diode 1 }
    }
    if {!$diode} { lappend found $iterm }
  }
  return $found
}

for {set round 1} {$round <= 3} {incr round} {
  check_antennas -verbose -report_file $build_dir/eco_antenna.rpt
  set bare [gates_without_diode [near_limit_gates $build_dir/eco_antenna.rpt $antenna_share]]
  puts "ECO antenna: [llength $bare] gates over [expr {round($antenna_share * 100)}]% of the rule without a diode after route $round"
  if {![llength $bare]} break
  if {$round == 3} {
    utl::error FLW 76 "gates over [expr {round($antenna_share * 100)}]% of the antenna rule without a diode after three routes"
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  foreach iterm $bare {
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set diode [odb::dbInst_create $block $diode_master gate_antenna_$gate_diodes]
    [$diode findITerm A] connect $net
    $diode setLocation $x [lindex [[$iterm getInst] getLocation] 1]
    $diode setPlacementStatus PLACED
    incr gate_diodes
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    puts "ECO antenna: diode beside [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  detailed_route -output_drc $build_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
  set violations [check_antennas]
  if {$violations} {
    repair_antennas -iterations 3 -ratio_margin 30
    detailed_route -output_drc $build_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
  }
}
write_checkpoint eco
