# Placement: read register fences, global placement, gates, scan, repair and legal placement
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/load.tcl

read_db $build_dir/pdn.odb
read_constraints
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal $route_layers -clock $route_layers
set block [ord::get_db_block]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
proc place_on_row {inst x y status} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x >= [$box xMax]} continue
    set site_width [[$row getSite] getWidth]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {[$box xMin] + int(($x - [$box xMin]) / $site_width) * $site_width}] [$box yMin]
    $inst setPlacementStatus $status
    return
  }
  utl::error FLW 24 "no row under [$inst getName] at [dbu [expr {int($x)}]] [dbu [expr {int($y)}]]"
}

# Read registers: each flop that an SRAM data output drives is fixed at that pin, in
# the first two rows beyond the halo, odd and even bits apart so that neighbours
# never overlap. The placer can't hold a region of one flop, so it gets fixed cells.
proc reader_row {macro x index} {
  set box [$macro getBBox]
  set halo [um $::macro_halo]
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    if {$x < [$row_box xMin] || $x >= [$row_box xMax]} continue
    if {[$macro getOrient] eq "R0" && [$row_box yMax] <= [$box yMin] - $halo} {
      lappend rows [list [expr {[$box yMin] - [$row_box yMax]}] [$row_box yMin]]
    } elseif {[$macro getOrient] ne "R0" && [$row_box yMin] >= [$box yMax] + $halo} {
      lappend rows [list [expr {[$row_box yMin] - [$box yMax]}] [$row_box yMin]]
    }
  }
  return [lindex [lsort -integer -index 0 $rows] $index 1]
}
foreach macro $macros {
  set box [$macro getBBox]
  set readers 0
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {DOUT\[(\d+)\]} $pin -> bit] || [$iterm getNet] eq "NULL"} continue
    set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
    set y [reader_row $macro $pin_x [expr {$bit % 2}]]
    foreach sink [[$iterm getNet] getITerms] {
      set inst [$sink getInst]
      if {[$sink isInputSignal] && [[$inst getMaster] isSequential]} {
        place_on_row $inst [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] $y FIRM
        incr readers
      }
    }
  }
  if {!$readers} {
    utl::error FLW 20 "no read register found on [$macro getName]"
  }
  puts [format "Read registers of %-20s %d, each at its data pin" [$macro getName] $readers]
}

# Global placement. Timing-driven mode is left off, as it stalls on this kit once scan flops are in.
global_placement -density $place_density
write_checkpoint gpl
source $flow_dir/spares.tcl

# A flop at the far end of a two-pin or three-pin net from its logic goes beside that
# logic, so that its Q, with a whole cycle, carries the long wire instead. Run r09's
# placement had u_rec.dropped 590 um from its D driver, midway to the counter that its
# Q feeds, and its worst setup path spent 0.93 ns in that driver's stage.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [$inst getPlacementStatus] ne "PLACED" || [spare_named $inst]} continue
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL" || [llength [[$data getNet] getITerms]] > 3} continue
  set driver ""
  foreach iterm [[$data getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || [[$driver getMaster] isBlock] || [[$driver getMaster] isSequential]} continue
  lassign [$driver getLocation] driver_x driver_y
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  if {$distance <= [um $far_register_distance]} continue
  place_on_row $inst $driver_x $driver_y PLACED
  puts [format "Register %s moved beside its D driver %s, %.0f um away" [$inst getName] [$driver getName] [dbu $distance]]
}

# Every clock gate goes to the centre of its placed sinks, so that its local tree stays
# short. A regional gate's enable flop goes beside it, because the gate clocks before
# the leaves and the enable path loses that gap. A local gate clocks late in its
# branch, so its enable logic is left where the placer put it.
proc sink_centre {net} {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal]} continue
    set box [$sink getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
}

foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
  lassign [sink_centre [[$gate findITerm GCLK] getNet]] x y sinks
  regsub {\.u_cell$} [$gate getName] {} gate_name
  if {$gate_name ni $regional_gates} {
    place_on_row $gate $x $y PLACED
    puts [format "Local gate %-28s at %.1f %.1f, centre of %d sinks" $gate_name [dbu [expr {int($x)}]] [dbu [expr {int($y)}]] $sinks]
    continue
  }
  place_on_row $gate $x $y FIRM
  # A flop that resets to one reaches the gate through an inverter, which moves with it
  set net [[$gate findITerm GATE] getNet]
  set offset [um 10]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || $offset > [um 30]} {
      utl::error FLW 25 "the enable of [$gate getName] does not come from a flop"
    }
    place_on_row $driver [expr {$x - $offset}] $y PLACED
    if {[[$driver getMaster] isSequential]} break
    if {![string match sg13g2_inv_* [[$driver getMaster] getName]]} {
      utl::error FLW 25 "the enable of [$gate getName] passes through [[$driver getMaster] getName]"
    }
    set net [[$driver findITerm A] getNet]
    set offset [expr {$offset + [um 10]}]
  }
  puts [format "Gate %-12s at %.1f %.1f, centre of %d sinks, enable flop beside it" $gate_name [dbu [expr {int($x)}]] [dbu [expr {int($y)}]] $sinks]
}

source $flow_dir/scan_stitch.tcl
check_constrained

# Tie cells and the scan enable tree
source $flow_dir/fanout.tcl
foreach tie [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_tie* [[$tie getMaster] getName]] && ![spare_named $tie]} {
    split_tie_net $tie
  }
}
buffer_port_net scan_en [[ord::get_db] findMaster sg13g2_buf_4]

# A buffer at every data port, so that the port sees one known cell
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# Slew, capacitance and fanout, then legal placement
estimate_parasitics -placement
repair_design

# Setup repair on placement parasitics, ahead of the clock tree
estimate_parasitics -placement
repair_timing -setup -verbose
global_connect
detailed_placement

# Spares are held where they were legalized, so that no later step moves them
foreach inst [spare_cells $block] {
  $inst setPlacementStatus FIRM
}

# Cells are mirrored where that shortens their nets, as optimize_mirroring does. That
# command of OpenROAD 26Q2 visits nets of equal HPWL in heap-address order, so two runs
# could flip different cells, and here the same greedy pass takes such nets by net id.
set net_order {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [llength [$net getITerms]] > 100} {
    set mirror_ignored($net) 1
    continue
  }
  set box [$net getTermBBox]
  if {[$box xMin] > [$box xMax]} continue
  set net_box($net) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend net_order [list [expr {[$box dx] + [$box dy]}] [$net getId] $net]
}
set net_order [lsort -integer -decreasing -index 0 [lsort -integer -increasing -index 1 $net_order]]

# Candidates: movable cells with a pin on the edge of a net box, longest nets first
set candidates {}
foreach entry $net_order {
  set net [lindex $entry 2]
  lassign $net_box($net) x_min y_min x_max y_max
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[info exists candidate($inst)] || ![$inst isCore] || [$inst isFixed]} continue
    lassign [$iterm getAvgXY] valid x y
    if {$valid && ($x == $x_min || $x == $x_max || $y == $y_min || $y == $y_max)} {
      set candidate($inst) 1
      lappend candidates $inst
    }
  }
}

# A flip stays unless it lengthens the cell's nets
array set mirror_of {R0 MY MY R0 MX R180 R180 MX R90 MXR90 MXR90 R90 R270 MYR90 MYR90 R270}
set mirrored 0
foreach inst $candidates {
  set nets {}
  set before 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [info exists mirror_ignored($net)]} continue
    lappend nets $net
    lassign $net_box($net) x_min y_min x_max y_max
    incr before [expr {$x_max - $x_min + $y_max - $y_min}]
  }
  set orient [$inst getOrient]
  $inst setLocationOrient $mirror_of($orient)
  set after 0
  set boxes {}
  foreach net $nets {
    set box [$net getTermBBox]
    incr after [expr {[$box dx] + [$box dy]}]
    lappend boxes $net [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {$after > $before} {
    $inst setLocationOrient $orient
  } else {
    array set net_box $boxes
    incr mirrored
  }
}
set hpwl 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set box [$net getTermBBox]
  if {[$box xMin] <= [$box xMax]} {
    incr hpwl [expr {[$box dx] + [$box dy]}]
  }
}
puts [format "Mirrored %d cells, HPWL %.1f um" $mirrored [dbu $hpwl]]
check_placement -verbose
check_supplies

# Slow corner timing with the SDC's 5% derate
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
report_checks -path_delay max -group_path_count 1 -format end > $build_dir/placed_timing.txt
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} >> $build_dir/placed_timing.txt

write_checkpoint placed
write_def $build_dir/placed.def
