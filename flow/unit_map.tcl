# Unit of every standard cell, the macros, the clock trunk and the pins of a layout, as a CSV for the floorplan picture
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/clock_query.tcl
source $flow_dir/spare_lib.tcl

read_db $::env(LAYOUT)
set block [ord::get_db_block]
proc dbu {value} { ord::dbu_to_microns $value }

set rows {}
proc add_row {kind name group x0 y0 x1 y1} {
  lappend ::rows [format "%s,%s,%s,%.2f,%.2f,%.2f,%.2f" $kind $name $group [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
}
proc add_box {kind name group box} {
  add_row $kind $name $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

add_box die [$block getName] {} [$block getDieArea]
add_box core [$block getName] {} [$block getCoreArea]

# Macros, named by their wrapper
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    add_box macro [regsub {\.u_macro$} [$inst getName] {}] [[$inst getMaster] getName] [$inst getBBox]
  }
}

# Clock trunk
# Every buffer from the clk_core port that leads to a regional gate's clock pin is on
# the trunk. The ungated taps branch off the hub and are left to the units they clock.
set gate_cells {}
foreach gate $regional_gates {
  set cell [$block findInst $gate.u_cell]
  if {$cell eq "NULL"} {
    utl::error FLW 120 "no regional gate $gate"
  }
  lappend gate_cells $cell
  set gate_name($cell) $gate
}

proc trunk_below {net} {
  set found 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {$inst in $::gate_cells && [[$iterm getMTerm] getName] eq "CLK"} {
      set found 1
    } elseif {[is_clock_buffer $inst]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL" && [trunk_below $output]} {
        lappend ::trunk_cells $inst
        set found 1
      }
    }
  }
  if {$found} { lappend ::trunk_nets $net }
  return $found
}

set trunk_cells {}
set trunk_nets {}
set port_net [$block findNet clk_core]
if {$port_net eq "NULL" || ![trunk_below $port_net]} {
  utl::error FLW 121 "no buffered path from the clk_core port to the regional gates"
}
foreach cell $gate_cells {
  if {[[$cell findITerm CLK] getNet] ni $trunk_nets} {
    utl::error FLW 122 "$gate_name($cell) is not reached from the clk_core port through buffers"
  }
  add_box gate $gate_name($cell) [[$cell getMaster] getName] [$cell getBBox]
}
foreach inst $trunk_cells {
  add_box trunk_buffer [$inst getName] [[$inst getMaster] getName] [$inst getBBox]
}

# Routed segments of the trunk nets; a path restarts at every junction and branch
set segment_count 0
foreach net $trunk_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    utl::error FLW 123 "trunk net [$net getName] is not routed"
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last {}
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last] && $point ne $last} {
        add_row trunk_wire [$net getName] [[$decoder getLayer] getName] {*}$last {*}$point
        incr segment_count
      }
      set last $point
    }
  }
}
puts [format "Floorplan trunk: %d buffers and %d routed segments on %d nets from clk_core to %d gates" \
  [llength $trunk_cells] $segment_count [llength $trunk_nets] [llength $gate_cells]]

# Units by name
# Flat synthesis keeps the hierarchy in register names only. The lanes are listed
# ahead of the correlator, since their names start with its own.
set units {u_ph_fifo u_fold u_hist_set u_corr.g_lane u_corr u_sf u_seq u_rec u_axi spare}
set unit_pattern {^(u_ph_fifo|u_fold|u_hist_set[01]|u_corr\.g_lane|u_corr|u_sf|u_seq|u_rec|u_axi)[.\\]}
set cells {}
set frontier {}
set spare_boxes [dict create]
foreach inst [$block getInsts] {
  # Spares, their diodes included, stay out of the walk, since their tie nets join no unit
  if {[spare_named $inst]} {
    set fault [spare_fault $inst]
    if {$fault ne ""} {
      utl::error FLW 125 "a cell named as a spare is not one: $fault"
    }
    lappend cells $inst
    set unit($inst) spare
    dict lappend spare_boxes [spare_group_of [$inst getName]] [$inst getBBox]
    continue
  }
  if {[[$inst getMaster] getType] ne "CORE" || $inst in $trunk_cells || $inst in $gate_cells} continue
  lappend cells $inst
  if {[regexp $unit_pattern [$inst getName] -> prefix]} {
    set unit($inst) [regsub {[01]$} $prefix {}]
    lappend frontier $inst
  }
}
set named [llength $frontier]

# The SRAMs' input pins are driven straight from port muxes, so the histogram banks
# seed the histogram control and the code memory seeds the correlator, which owns its port
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set unit($inst) [expr {[string match u_code.* [$inst getName]] ? "u_corr" : "u_hist_set"}]
  lappend frontier $inst
}

# Trunk cells stay out of the walk
foreach inst [concat $trunk_cells $gate_cells] { set unit($inst) clock_trunk }

# Units by connection
# A cell without a unit name takes the unit that most of its nearest named loads
# have, one level of the netlist at a time. Cells that reach no named load, such as
# output buffers, then take the unit of their nearest drivers in the same way.
proc neighbours {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {$direction eq "drivers" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
    foreach other [$net getITerms] {
      if {$direction eq "drivers" ? [$other isOutputSignal] : [$other isInputSignal]} {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}

proc walk {frontier direction} {
  set assigned 0
  while {[llength $frontier]} {
    # Cells are kept in the order of their first vote, and a tie goes to the unit voted
    # first, so that the map is the same in every run
    array unset votes
    set voted {}
    foreach inst $frontier {
      foreach other [neighbours $inst $direction] {
        if {![info exists ::unit($other)] && [[$other getMaster] getType] eq "CORE"} {
          if {![info exists votes($other)]} { lappend voted $other }
          dict incr votes($other) $::unit($inst)
        }
      }
    }
    set frontier $voted
    foreach other $voted {
      set ::unit($other) [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes($other)] 0]
    }
    incr assigned [llength $frontier]
  }
  return $assigned
}

set by_load [walk $frontier drivers]
set frontier {}
foreach inst $cells {
  if {[info exists unit($inst)]} { lappend frontier $inst }
}
set by_driver [walk $frontier loads]

set unassigned 0
foreach inst $cells {
  if {[info exists unit($inst)]} {
    dict incr count $unit($inst)
    set group $unit($inst)
  } else {
    incr unassigned
    set group none
    if {$unassigned <= 10} { puts "Floorplan unassigned: [$inst getName] [[$inst getMaster] getName]" }
  }
  add_box cell [$inst getName] $group [$inst getBBox]
}
puts [format "Floorplan units: %d cells, %d spares, %d by name, %d by their loads, %d by their drivers, %d unassigned" \
  [llength $cells] [expr {[dict exists $count spare] ? [dict get $count spare] : 0}] $named $by_load $by_driver $unassigned]
foreach name $units {
  puts [format "Floorplan unit %-14s %6d cells" $name [expr {[dict exists $count $name] ? [dict get $count $name] : 0}]]
}
puts [format "Floorplan unit %-14s %6d cells" unassigned $unassigned]

# Spare groups, each as the box around its cells
dict for {group boxes} $spare_boxes {
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
  add_row spare_group $group [llength $boxes] $x0 $y0 $x1 $y1
}
puts "Floorplan spares: [dict size $spare_boxes] groups"

# Pins by edge, grouped by interface
set die [$block getDieArea]
set pin_count [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  set distances [list west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  switch -glob $name {
    clk_ts - rst_ts_n - ph_* { set group photon }
    rec_* { set group record }
    s_axi_* { set group axi }
    default { set group control }
  }
  add_box pin $name $group $box
  dict incr pin_count "$group $side"
}
dict for {key value} $pin_count {
  puts "Floorplan pins: $value $key"
}

set stream [open $::env(UNIT_MAP) w]
puts $stream "kind,name,group,x0_um,y0_um,x1_um,y1_um"
puts $stream [join $rows "\n"]
close $stream
puts "Floorplan unit map: $::env(UNIT_MAP), [llength $rows] rows"
