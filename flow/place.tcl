# Placement: unit guides, read register strips, global and detailed placement
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/load.tcl

read_db $build_dir/pdn.odb
read_constraints
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal $route_layers -clock $route_layers
set block [ord::get_db_block]
proc um {value} { ord::microns_to_dbu $value }
proc dbu {value} { ord::dbu_to_microns $value }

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
  puts [format "Guide %-14s %5d instances" $name [llength $insts]]
}

foreach macro $macros {
  set readers {}
  foreach iterm [$macro getITerms] {
    if {![string match *DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach sink [[$iterm getNet] getITerms] {
      set inst [$sink getInst]
      if {[$sink isInputSignal] && [[$inst getMaster] isSequential] && [$inst getRegion] eq "NULL"} {
        lappend readers $inst
      }
    }
  }
  set readers [lsort -unique $readers]
  if {![llength $readers]} {
    utl::error FLW 20 "no read register found on [$macro getName]"
  }
  set box [$macro getBBox]
  if {[$macro getOrient] eq "R0"} {
    set strip [list [$box xMin] [expr {[$box yMin] - $keep_out}] [$box xMax] [$box yMin]]
  } else {
    set strip [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $keep_out}]]
  }
  regsub {\W.*} [$macro getName] {} unit
  add_region ${unit}_strip [list $strip] $readers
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
