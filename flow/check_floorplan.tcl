# Holds a placed database (or DEF) and the flow settings to the floorplan and scan targets
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/spare_lib.tcl

set layout $::env(LAYOUT)
if {[file extension $layout] eq ".def"} {
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $kit_dir/sg13g2_sram/lef/$sram_2p.lef
  read_lef $kit_dir/sg13g2_sram/lef/$sram_1p.lef
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]
proc dbu {value} { ord::dbu_to_microns $value }

set failures 0
proc result {passed name detail} {
  if {$passed} {
    puts [format "PASS  %-18s %s" $name $detail]
  } else {
    puts [format "FAIL  %-18s %s" $name $detail]
    incr ::failures
  }
}

# The core is the die less the flow's margins, since a DEF carries only the die
set die [$block getDieArea]
lassign $core_margin margin_x margin_y
set core_lx [expr {[$die xMin] + [ord::microns_to_dbu $margin_x]}]
set core_ly [expr {[$die yMin] + [ord::microns_to_dbu $margin_y]}]
set core_ux [expr {[$die xMax] - [ord::microns_to_dbu $margin_x]}]
set core_uy [expr {[$die yMax] - [ord::microns_to_dbu $margin_y]}]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Utilization: cells and macros over the core, within the tolerance of the target
set used 0.0
foreach inst [concat $macros $cells] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set used [expr {$used + [dbu [$master getWidth]] * [dbu [$master getHeight]]}]
}
set core_area [expr {[dbu [expr {$core_ux - $core_lx}]] * [dbu [expr {$core_uy - $core_ly}]]}]
set measured [expr {$used / $core_area}]
result [expr {abs($measured - $utilization) <= $utilization_tolerance}] utilization \
  [format "%.1f%% (target %.0f%% +/- %.0f points)" [expr {100 * $measured}] [expr {100 * $utilization}] [expr {100 * $utilization_tolerance}]]

# Outline: a 3:2 rectangle, die and core, within 1%
set die_width [expr {[$die xMax] - [$die xMin]}]
set die_height [expr {[$die yMax] - [$die yMin]}]
foreach {name width height} [list die $die_width $die_height core [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}]] {
  set ratio [expr {double($width) / $height}]
  result [expr {abs($ratio / $aspect_ratio - 1) <= 0.01}] "outline $name" \
    [format "%.2f x %.2f um, ratio %.3f" [dbu $width] [dbu $height] $ratio]
}

# Macros: each histogram set in its row, flush with the long edge, pins facing the middle band
set placed_macros 0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {[regexp {u_hist1_b\d} $name]} {
    set passed [expr {$orient eq "R0" && [$box yMax] == $core_uy}]
    set want "R0 at the north edge"
  } elseif {[regexp {u_hist0_b\d} $name]} {
    set passed [expr {$orient eq "MX" && [$box yMin] == $core_ly}]
    set want "MX at the south edge"
  } elseif {[[$inst getMaster] getName] eq $sram_1p} {
    set passed [expr {$orient eq "MX" && [$box yMin] >= $core_ly}]
    set want "MX, pins up"
  } else {
    set passed 0
    set want "no other macro"
  }
  set inside [expr {[$box xMin] >= $core_lx && [$box xMax] <= $core_ux && [$box yMin] >= $core_ly && [$box yMax] <= $core_uy}]
  result [expr {$passed && $inside && [$inst isFixed]}] "macro" \
    [format "%s %s at (%.2f, %.2f), want %s, fixed, in the core" $name $orient [dbu [$box xMin]] [dbu [$box yMin]] $want]
  incr placed_macros
}
result [expr {$placed_macros == 9}] "macro count" "$placed_macros of 9"

# Keep-outs: no cell within a macro's halo, and the north channel under a soft blockage
set halo [ord::microns_to_dbu $macro_halo]
set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  set lx [expr {[$box xMin] - $halo}]
  set ly [expr {[$box yMin] - $halo}]
  set ux [expr {[$box xMax] + $halo}]
  set uy [expr {[$box yMax] + $halo}]
  foreach inst $cells {
    if {![$inst isPlaced]} continue
    set cell_box [$inst getBBox]
    if {[$cell_box xMin] < $ux && [$cell_box xMax] > $lx && [$cell_box yMin] < $uy && [$cell_box yMax] > $ly} {
      lappend intruders [$inst getName]
    }
  }
}
result [expr {![llength $intruders]}] "halos" \
  [format "%d cells within %.0f um of a macro %s" [llength $intruders] $macro_halo [lrange $intruders 0 2]]
set centre_x [expr {($core_lx + $core_ux) / 2}]
set soft_blockages 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft] && [$box xMin] < $centre_x && [$box xMax] > $centre_x && [$box yMax] == $core_uy} {
    incr soft_blockages
  }
}
result [expr {$soft_blockages == 1}] "channel" "$soft_blockages soft blockage over the north channel"

# Pins by side; the north pins lie over the channel, west and east pins in the middle band
set channel_lx [expr {$centre_x - [ord::microns_to_dbu [expr {$channel_width / 2}]]}]
set channel_ux [expr {$centre_x + [ord::microns_to_dbu [expr {$channel_width / 2}]]}]
set band_ly $core_ly
set band_uy $core_uy
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box yMin] == $core_ly} { set band_ly [expr {max($band_ly, [$box yMax])}] }
  if {[$box yMax] == $core_uy} { set band_uy [expr {min($band_uy, [$box yMin])}] }
}
proc side_of {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[side_of $west_pins $name]} {
    set passed [expr {[$box xMin] == [$die xMin] && $y > $band_ly && $y < $band_uy}]
  } elseif {[side_of $east_pins $name]} {
    set passed [expr {[$box xMax] == [$die xMax] && $y > $band_ly && $y < $band_uy}]
  } elseif {[side_of $north_pins $name]} {
    set passed [expr {[$box yMax] == [$die yMax] && $x > $channel_lx && $x < $channel_ux}]
  } else {
    set passed 0
  }
  if {!$passed} {
    lappend misplaced $name
  }
}
result [expr {![llength $misplaced]}] "pin sides" \
  "[expr {$signal_pins - [llength $misplaced]}] of $signal_pins signal pins on their side [lrange $misplaced 0 4]"

# Routing layers: the flow's settings, signal pins and wires up to Metal5, supply pins on TopMetal1, nothing on TopMetal2
set tech [ord::get_db_tech]
set top_signal [[$tech findLayer [lindex $signal_layers end]] getRoutingLevel]
set route_top [lindex [split $route_layers -] end]
result [expr {[[$tech findLayer $route_top] getRoutingLevel] <= $top_signal && [lindex $signal_layers end] eq "Metal5"}] \
  "layer settings" "signals routed on $route_layers, top signal layer [lindex $signal_layers end]"
set high_signal {}
set supply_layers {}
set chip_layer_shapes 0
foreach bterm [$block getBTerms] {
  set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$supply} {
        lappend supply_layers [$layer getName]
      } elseif {[$layer getRoutingLevel] > $top_signal} {
        lappend high_signal [$bterm getName]
      }
      if {[$layer getName] in $chip_layers} { incr chip_layer_shapes }
    }
  }
}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer eq "NULL"} {
        set layer [[$wire getBlockVia] getTopLayer]
      }
      if {[$layer getName] in $chip_layers} { incr chip_layer_shapes }
      if {!$supply && [$layer getRoutingLevel] > $top_signal} { lappend high_signal [$net getName] }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
result [expr {![llength $high_signal]}] "signal layers" "[llength $high_signal] signal pins or wires above [lindex $signal_layers end] [lrange $high_signal 0 2]"
result [expr {$supply_layers eq [list $supply_pin_layer]}] "supply pins" "on [expr {[llength $supply_layers] ? $supply_layers : {no layer}}]"
result [expr {$chip_layer_shapes == 0}] "chip layers" "$chip_layer_shapes shapes on $chip_layers"

# Scan chains, once scan flops are in: each scan_in reaches its scan_out through scan
# flops alone, and every scan flop but the true spares is on a chain
set scan_flops [lmap inst $cells { expr {[string match sg13g2_sdf* [[$inst getMaster] getName]] ? $inst : [continue]} }]
if {![llength $scan_flops]} {
  puts "SKIP  scan chains        no scan flop in the layout yet; scan is inserted after global placement, so chains are not checked"
} else {
  set spare_flops 0
  set false_spares {}
  set stitched_flops {}
  foreach inst $scan_flops {
    if {[spare_named $inst]} {
      set fault [spare_fault $inst]
      if {$fault eq ""} {
        incr spare_flops
        continue
      }
      lappend false_spares $fault
    }
    lappend stitched_flops $inst
  }
  result [expr {![llength $false_spares]}] "spare flops" \
    "$spare_flops true spares left out of the chains, [llength $false_spares] named as spares that are not [lrange $false_spares 0 2]"

  set on_chain 0
  set chained [dict create]
  set broken {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
    set net [$bterm getNet]
    set length 0
    set reached ""
    while {$net ne "NULL" && $length <= [llength $scan_flops]} {
      # Repair may put buffers or hold delay cells on a chain net, so the search follows them
      set next "NULL"
      set nets [list $net]
      set seen {}
      while {[llength $nets] && $next eq "NULL"} {
        set nets [lassign $nets here]
        dict set seen $here 1
        foreach iterm [$here getITerms] {
          set master [[$iterm getInst] getMaster]
          if {[[$iterm getMTerm] getName] eq "SCD"} {
            dict set chained [$iterm getInst] 1
            set next [[[$iterm getInst] findITerm Q] getNet]
            incr length
            break
          }
          if {[regexp {^sg13g2_(buf_\d+|dlygate4sd\d_1)$} [$master getName]] && [$iterm isInputSignal]} {
            set out [[[$iterm getInst] findITerm X] getNet]
            if {$out ne "NULL" && ![dict exists $seen $out]} {
              lappend nets $out
            }
          }
        }
        if {$next eq "NULL"} {
          foreach port [$here getBTerms] {
            if {[$port getIoType] eq "OUTPUT" && ($reached eq "" || [string match scan_out* [$port getName]])} {
              set reached [$port getName]
            }
          }
        }
      }
      if {$next eq "NULL"} {
        break
      }
      set net $next
    }
    incr on_chain $length
    if {$reached ne "scan_out\[$chain\]"} {
      lappend broken "scan_in\[$chain\] ends at [expr {$reached eq {} ? {no port} : $reached}] after $length flops"
    }
  }
  set off_chain {}
  foreach inst $stitched_flops {
    if {![dict exists $chained $inst]} {
      lappend off_chain [$inst getName]
    }
  }
  result [expr {![llength $broken] && ![llength $off_chain] && $on_chain == [llength $stitched_flops]}] "scan chains" \
    "$on_chain of [llength $stitched_flops] scan flops that are not spares on chains, [llength $off_chain] on none [lrange $off_chain 0 2] [lrange $broken 0 2]"
}

if {$failures} {
  puts "Floorplan check: $failures failed"
  exit 1
}
puts "Floorplan check: all passed"
