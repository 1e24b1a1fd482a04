# Placement: unit guides, read register strips, global and detailed placement
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/load.tcl

read_db $build_dir/pdn.odb
read_constraints
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal $route_layers -clock $route_layers
set block [ord::get_db_block]

# Middle band between the SRAM rows
set core [$block getCoreArea]
set band_ly [$core yMin]
set band_uy [$core yMax]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {[$box yMin] == [$core yMin]} {
    set band_ly [expr {max($band_ly, [$box yMax])}]
  } elseif {[$box yMax] == [$core yMax]} {
    set band_uy [expr {min($band_uy, [$box yMin])}]
  }
}
set keep_out [um [expr {$macro_halo + $strip_depth}]]
set guide_ly [expr {$band_ly + $keep_out}]
set guide_uy [expr {$band_uy - $keep_out}]

# Read register strips: the flops that a macro's data outputs drive, kept at its pin edge
proc add_region {name boxes insts} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  foreach inst $insts {
    $region addInst $inst
  }
  puts [format "Guide %-24s %5d instances" $name [llength $insts]]
}

foreach macro $macros {
  set box [$macro getBBox]
  if {[$macro getOrient] eq "R0"} {
    set strip_ly [expr {[$box yMin] - $keep_out}]
    set strip_uy [$box yMin]
  } else {
    set strip_ly [$box yMax]
    set strip_uy [expr {[$box yMax] + $keep_out}]
  }
  set readers 0
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match *DOUT* $pin] || [$iterm getNet] eq "NULL"} continue
    set members {}
    foreach sink [[$iterm getNet] getITerms] {
      set inst [$sink getInst]
      if {[$sink isInputSignal] && [[$inst getMaster] isSequential] && [$inst getRegion] eq "NULL"} {
        lappend members $inst
      }
    }
    if {![llength $members]} continue
    # The SRAM's data pins spread over its whole edge, so each register gets a box at its own pin
    set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
    set reach [um $reader_reach]
    set strip [list [expr {max([$box xMin], $pin_x - $reach)}] $strip_ly [expr {min([$box xMax], $pin_x + $reach)}] $strip_uy]
    add_region [$macro getName]/[regsub -all {\W} $pin _] [list $strip] $members
    incr readers [llength $members]
  }
  if {!$readers} {
    utl::error FLW 20 "no read register found on [$macro getName]"
  }
}

# Unit guides across the middle band, west to east in data-flow order
set band_width [expr {[$core xMax] - [$core xMin]}]
set band_height [expr {$guide_uy - $guide_ly}]
foreach {pattern fractions} $unit_guides {
  set boxes {}
  foreach fraction $fractions {
    lassign $fraction x0 x1 y0 y1
    lappend boxes [list \
      [expr {[$core xMin] + round($x0 * $band_width)}] [expr {$guide_ly + round($y0 * $band_height)}] \
      [expr {[$core xMin] + round($x1 * $band_width)}] [expr {$guide_ly + round($y1 * $band_height)}]]
  }
  set members {}
  foreach inst [$block getInsts] {
    if {[$inst getRegion] eq "NULL" && [[$inst getMaster] isSequential] && [string match $pattern [$inst getName]]} {
      lappend members $inst
    }
  }
  if {![llength $members]} {
    utl::error FLW 21 "no register matches the unit pattern $pattern"
  }
  add_region [string trimright $pattern *] $boxes $members
}

# Regional gates sit at the centre of their sinks, so that their local trees stay short,
# and each gate's enable flop stays beside it: the gate clocks before the leaves, and
# the enable path loses that gap
proc region_centre {region} {
  set area 0.0
  set sum_x 0.0
  set sum_y 0.0
  foreach box [$region getBoundaries] {
    set box_area [expr {double([$box getDX]) * [$box getDY]}]
    set area [expr {$area + $box_area}]
    set sum_x [expr {$sum_x + $box_area * ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + $box_area * ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$sum_x / $area}] [expr {$sum_y / $area}]]
}

proc sink_centre {net} {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal]} continue
    set inst [$sink getInst]
    if {[[$inst getMaster] isBlock]} {
      set box [$sink getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    } elseif {[$inst getRegion] ne "NULL"} {
      lassign [region_centre [$inst getRegion]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    } else {
      continue
    }
    incr count
  }
  if {!$count} {
    utl::error FLW 23 "no placed or guided sink on [$net getName]"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
}

proc place_on_row {inst x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x >= [$box xMax]} continue
    set site_width [[$row getSite] getWidth]
    set origin_x [expr {[$box xMin] + int(($x - [$box xMin]) / $site_width) * $site_width}]
    $inst setOrient [$row getOrient]
    $inst setOrigin $origin_x [$box yMin]
    $inst setPlacementStatus FIRM
    return
  }
  utl::error FLW 24 "no row under [$inst getName] at [dbu [expr {int($x)}]] [dbu [expr {int($y)}]]"
}

set half_box [um [expr {$enable_box / 2}]]
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
  lassign [sink_centre [[$gate findITerm GCLK] getNet]] x y sinks
  place_on_row $gate $x $y
  # A flop that resets to one reaches the gate through an inverter, which moves with it
  set enable_cells {}
  set net [[$gate findITerm GATE] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [llength $enable_cells] > 1} {
      utl::error FLW 25 "the enable of [$gate getName] does not come from a flop"
    }
    lappend enable_cells $driver
    if {[[$driver getMaster] isSequential]} break
    if {![string match sg13g2_inv_* [[$driver getMaster] getName]]} {
      utl::error FLW 25 "the enable of [$gate getName] passes through [[$driver getMaster] getName]"
    }
    set net [[$driver findITerm A] getNet]
  }
  foreach cell $enable_cells {
    if {[$cell getRegion] ne "NULL"} {
      [$cell getRegion] removeInst $cell
    }
  }
  regsub {\..*} [$gate getName] {} gate_name
  add_region ${gate_name}_enable [list [list [expr {int($x) - $half_box}] [expr {int($y) - $half_box}] [expr {int($x) + $half_box}] [expr {int($y) + $half_box}]]] $enable_cells
  puts [format "Gate %-12s at %.1f %.1f, centre of %d sinks" $gate_name [dbu [expr {int($x)}]] [dbu [expr {int($y)}]] $sinks]
}

# Global placement. Timing-driven mode is left off, as it stalls on this kit once scan flops are in.
global_placement -density $place_density
write_checkpoint gpl
source $flow_dir/scan_stitch.tcl
check_constrained

# Tie cells and the scan enable tree
source $flow_dir/fanout.tcl
foreach tie [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
    split_tie_net $tie
  }
}
buffer_port_net scan_en [[ord::get_db] findMaster sg13g2_buf_4]

# Slew, capacitance and fanout, then legal placement
estimate_parasitics -placement
repair_design

# Setup repair on placement parasitics, ahead of the clock tree
estimate_parasitics -placement
repair_timing -setup -verbose
global_connect
detailed_placement
optimize_mirroring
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
