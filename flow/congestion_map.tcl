# Global-route demand and capacity per gcell and layer, from the stored guides and the routing tracks
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(NUM_THREADS)

read_db $::env(LAYOUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc dbu {value} { ord::dbu_to_microns $value }

set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]

# Routing layers and their adjustments
lassign [split $route_layers -] bottom_layer top_layer
set layers {}
set bottom_level [[$tech findLayer $bottom_layer] getRoutingLevel]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
for {set level $bottom_level} {$level <= $top_level} {incr level} {
  set name [[$tech findRoutingLayer $level] getName]
  lappend layers $name
  set adjustment($name) 0.0
  set vertical($name) [expr {[[$tech findLayer $name] getDirection] eq "VERTICAL"}]
}
foreach {name value} $route_adjustments {
  set adjustment($name) $value
}

# Tracks
foreach name $layers {
  set track_grid [$block findTrackGrid [$tech findLayer $name]]
  if {$track_grid eq "NULL"} {
    utl::error FLW 85 "$name has no routing tracks"
  }
  set coordinates {}
  if {$vertical($name)} {
    for {set k 0} {$k < [$track_grid getNumGridPatternsX]} {incr k} {
      lassign [$track_grid getGridPatternX $k] origin count step
      for {set t 0} {$t < $count} {incr t} { lappend coordinates [expr {$origin + $t * $step}] }
    }
  } else {
    for {set k 0} {$k < [$track_grid getNumGridPatternsY]} {incr k} {
      lassign [$track_grid getGridPatternY $k] origin count step
      for {set t 0} {$t < $count} {incr t} { lappend coordinates [expr {$origin + $t * $step}] }
    }
  }
  set tracks($name) [lsort -integer -unique $coordinates]
  if {[llength $tracks($name)] < 2} {
    utl::error FLW 85 "$name has no routing tracks"
  }
  set pitch($name) [expr {double([lindex $tracks($name) end] - [lindex $tracks($name) 0]) / ([llength $tracks($name)] - 1)}]
}

# Guides
# A guide whose via layer differs from its own layer marks a layer change inside one
# gcell. It is kept out of the demand, because the router charges no gcell edge for it.
set net_wires {}
set guide_count 0
set sizes [dict create]
foreach net [$block getNets] {
  set wires {}
  foreach guide [$net getGuides] {
    incr guide_count
    set box [$guide getBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    dict incr sizes [expr {min($x1 - $x0, $y1 - $y0)}]
    set layer [[$guide getLayer] getName]
    set via_layer [$guide getViaLayer]
    if {$via_layer ne "NULL" && [$via_layer getName] ne $layer} continue
    if {$layer ni $layers} {
      utl::error FLW 80 "[$net getName] has a wire guide on $layer, outside $route_layers"
    }
    lappend wires [list $layer $x0 $y0 $x1 $y1]
  }
  if {[llength $wires]} {
    lappend net_wires $net $wires
  }
}
if {$guide_count == 0} {
  utl::error FLW 81 "$::env(LAYOUT) holds no global-route guides"
}

# Gcell grid
# The gcell is the most common narrow side of a guide. The router starts the grid at the
# die's lower left corner and widens the last column and row to the die edge.
set gcell [lindex [lsort -stride 2 -index 1 -integer -decreasing $sizes] 0]
set nx [expr {max(1, ($die_x1 - $die_x0) / $gcell)}]
set ny [expr {max(1, ($die_y1 - $die_y0) / $gcell)}]
set x_lines {}
for {set i 0} {$i < $nx} {incr i} { lappend x_lines [expr {$die_x0 + $i * $gcell}] }
set y_lines {}
for {set j 0} {$j < $ny} {incr j} { lappend y_lines [expr {$die_y0 + $j * $gcell}] }
set x_edges [concat $x_lines $die_x1]
set y_edges [concat $y_lines $die_y1]

proc column {x} { expr {min($::nx - 1, ($x - $::die_x0) / $::gcell)} }
proc row {y} { expr {min($::ny - 1, ($y - $::die_y0) / $::gcell)} }

set misaligned 0
foreach {net wires} $net_wires {
  foreach wire $wires {
    lassign $wire layer x0 y0 x1 y1
    if {$x0 != [lindex $x_lines [column $x0]] || $y0 != [lindex $y_lines [row $y0]]
        || $x1 != [lindex $x_edges [column [expr {$x1 - 1}]]+1] || $y1 != [lindex $y_edges [row [expr {$y1 - 1}]]+1]} {
      incr misaligned
    }
  }
}
if {$misaligned} {
  utl::error FLW 82 "$misaligned wire guides are off the [dbu $gcell] um gcell grid"
}
set stored [$block getGCellGrid]
if {$stored ne "NULL"} {
  if {[$stored getGridX] ne $x_lines || [$stored getGridY] ne $y_lines} {
    utl::error FLW 83 "the gcell grid from the guides differs from the one the router stored"
  }
  set grid_source "from the guides, as the router stored it"
} else {
  set grid_source "from the guides, the database stores no gcell grid"
}
puts [format "Congestion grid: %d x %d gcells of %.2f um %s, last column %.2f um, last row %.2f um" \
  $nx $ny [dbu $gcell] $grid_source [dbu [expr {$die_x1 - [lindex $x_lines end]}]] [dbu [expr {$die_y1 - [lindex $y_lines end]}]]]

# Demand
# The router charges a net for every gcell edge that its wires cross, once or, under a
# non-default rule, by the rule's wire and spacing in tracks. Edges are keyed by the
# gcell below or left of them.
foreach {net wires} $net_wires {
  foreach name $layers { set cost($name) 1 }
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    foreach name $layers {
      set layer [$tech findLayer $name]
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule ne "NULL"} {
        set cost($name) [expr {int(ceil(([$layer_rule getWidth] / 2 + [$layer_rule getSpacing] + [$layer getWidth] / 2) / $pitch($name)))}]
      }
    }
  }
  set edges {}
  foreach wire $wires {
    lassign $wire layer x0 y0 x1 y1
    set i0 [column $x0]
    set i1 [column [expr {$x1 - 1}]]
    set j0 [row $y0]
    set j1 [row [expr {$y1 - 1}]]
    if {$vertical($layer)} {
      for {set i $i0} {$i <= $i1} {incr i} {
        for {set j $j0} {$j < $j1} {incr j} { lappend edges "$layer,[expr {$j * $nx + $i}]" }
      }
    } else {
      for {set j $j0} {$j <= $j1} {incr j} {
        for {set i $i0} {$i < $i1} {incr i} { lappend edges "$layer,[expr {$j * $nx + $i}]" }
      }
    }
  }
  foreach edge [lsort -unique $edges] {
    incr crossings($edge) $cost([lindex [split $edge ,] 0])
  }
}

# Obstructions
# Macro obstructions and pins, other cells' shapes, block obstructions and supply wires
# and vias all take tracks
proc shapes_of {box} {
  if {[$box isVia]} {
    set via [$box getTechVia]
    if {$via eq "NULL"} { set via [$box getBlockVia] }
    lassign [$box getViaXY] vx vy
    set shapes {}
    foreach via_box [$via getBoxes] {
      set layer [$via_box getTechLayer]
      if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} continue
      lappend shapes [list [$layer getName] [expr {$vx + [$via_box xMin]}] [expr {$vy + [$via_box yMin]}] \
        [expr {$vx + [$via_box xMax]}] [expr {$vy + [$via_box yMax]}]]
    }
    return $shapes
  }
  set layer [$box getTechLayer]
  if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} { return {} }
  list [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc add_shape {layer x0 y0 x1 y1 {reach 0}} {
  if {$layer in $::layers} { lappend ::shapes($layer) [list $x0 $y0 $x1 $y1 $reach] }
}

foreach layer $layers { set shapes($layer) {} }
foreach obstruction [$block getObstructions] {
  foreach shape [shapes_of [$obstruction getBBox]] { add_shape {*}$shape }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      foreach shape [shapes_of $box] { add_shape {*}$shape }
    }
  }
}

proc placed {inst shape} {
  set bbox [$inst getBBox]
  set bx [$bbox xMin]
  set by [$bbox yMin]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  lassign $shape layer x0 y0 x1 y1
  switch [$inst getOrient] {
    R0   { set box [list [expr {$bx + $x0}] [expr {$by + $y0}] [expr {$bx + $x1}] [expr {$by + $y1}]] }
    MX   { set box [list [expr {$bx + $x0}] [expr {$by + $height - $y1}] [expr {$bx + $x1}] [expr {$by + $height - $y0}]] }
    MY   { set box [list [expr {$bx + $width - $x1}] [expr {$by + $y0}] [expr {$bx + $width - $x0}] [expr {$by + $y1}]] }
    R180 { set box [list [expr {$bx + $width - $x1}] [expr {$by + $height - $y1}] [expr {$bx + $width - $x0}] [expr {$by + $height - $y0}]] }
    default { utl::error FLW 84 "[$inst getName] is placed [$inst getOrient], which this map does not transform" }
  }
  concat [list $layer] $box [lrange $shape 5 end]
}

# The router also closes the bottom and top routing layers over a macro when the macro's
# obstructions reach the layer next to them, so their shapes are copied there too.
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} { lappend macros $inst }
  if {![info exists master_shapes($name)]} {
    set master_shapes($name) {}
    set obstructed {}
    foreach box [$master getObstructions] {
      foreach shape [shapes_of $box] {
        set layer [lindex $shape 0]
        if {$layer in $layers} {
          lappend master_shapes($name) $shape
          dict lappend obstructed $layer $shape
        }
      }
    }
    if {[$master isBlock]} {
      foreach {edge_layer next_layer} [list [lindex $layers 0] [lindex $layers 1] [lindex $layers end] [lindex $layers end-1]] {
        if {[dict exists $obstructed $next_layer]} {
          foreach shape [dict get $obstructed $next_layer] { lappend master_shapes($name) [lreplace $shape 0 0 $edge_layer] }
        }
      }
      set spaced {}
      foreach shape $master_shapes($name) {
        lappend spaced [concat $shape [[$tech findLayer [lindex $shape 0]] getSpacing]]
      }
      set master_shapes($name) $spaced
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          foreach shape [shapes_of $box] {
            if {[lindex $shape 0] in $layers} { lappend master_shapes($name) $shape }
          }
        }
      }
    }
  }
  foreach shape $master_shapes($name) {
    lassign [placed $inst $shape] layer x0 y0 x1 y1 reach
    add_shape $layer $x0 $y0 $x1 $y1 [expr {$reach eq "" ? 0 : $reach}]
  }
}

# Capacity
# Tracks are taken from the edges as the router takes them. A shape, widened by the
# layer's spacing for a macro, takes its width in each gcell across the tracks in
# track pitches, rounded up. It does so on the edges between the gcells of its two
# ends, or on the edge above or right of it when it lies in one gcell. The adjustment
# then takes its share of the remaining tracks, rounded down but leaving one.
foreach name $layers {
  if {$vertical($name)} {
    set cross_lines $x_lines
    set cross_edges $x_edges
    set along_edges $y_edges
    set cross_count $nx
  } else {
    set cross_lines $y_lines
    set cross_edges $y_edges
    set along_edges $x_edges
    set cross_count $ny
  }

  # First track of each gcell across the tracks
  set first {}
  foreach line $cross_lines {
    lappend first [expr {[lsearch -integer -sorted -bisect $tracks($name) [expr {$line - 1}]] + 1}]
  }
  lappend first [llength $tracks($name)]

  set edge_count [expr {[llength $along_edges] - 2}]

  # Blocked track intervals per edge
  for {set e 0} {$e < $edge_count} {incr e} { set intervals($e) {} }
  foreach shape $shapes($name) {
    lassign $shape x0 y0 x1 y1 reach
    if {$x1 <= $die_x0 || $x0 >= $die_x1 || $y1 <= $die_y0 || $y0 >= $die_y1} continue
    if {$vertical($name)} {
      lassign [list [expr {$x0 - $reach}] [expr {$x1 + $reach}] [row [expr {max($y0, $die_y0)}]] [row [expr {min($y1, $die_y1)}]]] lo hi e0 e1
    } else {
      lassign [list [expr {$y0 - $reach}] [expr {$y1 + $reach}] [column [expr {max($x0, $die_x0)}]] [column [expr {min($x1, $die_x1)}]]] lo hi e0 e1
    }
    if {$e0 == $e1} { incr e1 }
    for {set e $e0} {$e < min($e1, $edge_count)} {incr e} { lappend intervals($e) [list $lo $hi] }
  }

  for {set e 0} {$e < $edge_count} {incr e} {
    set merged {}
    foreach interval [lsort -integer -index 0 $intervals($e)] {
      lassign $interval lo hi
      if {[llength $merged] && $lo <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max($hi, [lindex $merged end 1])}]
      } else {
        lappend merged [list $lo $hi]
      }
    }
    foreach interval $merged {
      lassign $interval lo hi
      set c [expr {max(0, [lsearch -integer -sorted -bisect $cross_edges $lo])}]
      while {$c < $cross_count && [lindex $cross_edges $c] < $hi} {
        set length [expr {min($hi, [lindex $cross_edges $c+1]) - max($lo, [lindex $cross_edges $c])}]
        if {$length > 0} {
          set index [expr {$vertical($name) ? $e * $nx + $c : $c * $nx + $e}]
          incr blocked($name,$index) [expr {int(ceil($length / $pitch($name)))}]
        }
        incr c
      }
    }
  }
  array unset intervals

  set keep [expr {1.0 - $adjustment($name)}]
  for {set c 0} {$c < $cross_count} {incr c} {
    set free [expr {[lindex $first $c+1] - [lindex $first $c]}]
    for {set e 0} {$e < $edge_count} {incr e} {
      set index [expr {$vertical($name) ? $e * $nx + $c : $c * $nx + $e}]
      set open $free
      if {[info exists blocked($name,$index)]} { set open [expr {max(0, $free - $blocked($name,$index))}] }
      set edge_capacity($name,$index) [expr {$open > 0 ? max(1, int(floor($open * $keep + 1e-6))) : 0}]
    }
  }
}

# Macro pins
# The router gives every signal pin of a macro one more track on the edge that leaves
# the pin's gcell, northward or eastward for a pin on the macro's north or east side
# and southward or westward otherwise.
foreach inst $macros {
  set bbox [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set pin_shapes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        foreach shape [shapes_of $box] {
          if {[lindex $shape 0] in $layers} { lappend pin_shapes [placed $inst $shape] }
        }
      }
    }
    if {![llength $pin_shapes]} continue
    set votes [dict create north 0 south 0 east 0 west 0]
    foreach shape $pin_shapes {
      lassign $shape layer x0 y0 x1 y1
      set distances [list north [expr {[$bbox yMax] - $y1}] south [expr {$y0 - [$bbox yMin]}] \
        east [expr {[$bbox xMax] - $x1}] west [expr {$x0 - [$bbox xMin]}]]
      dict incr votes [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    }
    set side [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    set pin_shape [lindex $pin_shapes 0]
    foreach shape $pin_shapes {
      if {$vertical([lindex $shape 0]) == ($side in {north south})} {
        set pin_shape $shape
        break
      }
    }
    lassign $pin_shape pin_layer x0 y0 x1 y1
    set i [column [expr {($x0 + $x1) / 2}]]
    set j [row [expr {($y0 + $y1) / 2}]]
    set index [expr {$j * $nx + $i}]
    if {$vertical($pin_layer)} {
      set edge [expr {$side eq "north" ? $index : $index - $nx}]
    } else {
      set edge [expr {$side eq "east" ? $index : $index - 1}]
    }
    if {[info exists edge_capacity($pin_layer,$edge)]} { incr edge_capacity($pin_layer,$edge) }
  }
}

# Gcells
# A gcell takes half of each edge on its two sides, for usage and capacity alike, so the
# sums over a layer are the router's totals. Overflow is counted on the edges.
set cell_count [expr {$nx * $ny}]
foreach name $layers {
  set step [expr {$vertical($name) ? $nx : 1}]
  set overflow($name) 0
  set edges_over($name) 0
  for {set index 0} {$index < $cell_count} {incr index} {
    set demand 0
    set cap 0
    foreach edge [list [expr {$index - $step}] $index] {
      if {[info exists edge_capacity($name,$edge)]} {
        set used [expr {[info exists crossings($name,$edge)] ? $crossings($name,$edge) : 0}]
        incr demand $used
        incr cap $edge_capacity($name,$edge)
      }
    }
    set demand_of($name,$index) [expr {$demand / 2.0}]
    set capacity($name,$index) [expr {$cap / 2.0}]
  }
  foreach key [array names edge_capacity $name,*] {
    if {[info exists crossings($key)] && $crossings($key) > $edge_capacity($key)} {
      incr overflow($name) [expr {$crossings($key) - $edge_capacity($key)}]
      incr edges_over($name)
    }
  }
  foreach key [array names crossings $name,*] {
    if {![info exists edge_capacity($key)]} {
      utl::error FLW 87 "a wire guide on $name crosses the die edge at gcell [lindex [split $key ,] 1]"
    }
  }
}
foreach direction {horizontal vertical} {
  for {set index 0} {$index < $cell_count} {incr index} {
    set demand_of($direction,$index) 0.0
    set capacity($direction,$index) 0.0
  }
}
foreach name $layers {
  set direction [expr {$vertical($name) ? "vertical" : "horizontal"}]
  for {set index 0} {$index < $cell_count} {incr index} {
    set demand_of($direction,$index) [expr {$demand_of($direction,$index) + $demand_of($name,$index)}]
    set capacity($direction,$index) [expr {$capacity($direction,$index) + $capacity($name,$index)}]
  }
}
set views [concat $layers horizontal vertical]

# Map
set csv_file $::env(CSV)
set stream [open $csv_file w]
puts $stream "x_um,y_um,layer,demand,capacity"
foreach view $views {
  for {set j 0} {$j < $ny} {incr j} {
    set y [dbu [lindex $y_lines $j]]
    for {set i 0} {$i < $nx} {incr i} {
      set index [expr {$j * $nx + $i}]
      puts $stream [format "%.2f,%.2f,%s,%.1f,%.1f" [dbu [lindex $x_lines $i]] $y $view $demand_of($view,$index) $capacity($view,$index)]
    }
  }
}
close $stream

set stream [open $::env(OUTLINES) w]
puts $stream "kind,name,x0_um,y0_um,x1_um,y1_um"
puts $stream [format "die,%s,%.2f,%.2f,%.2f,%.2f" [$block getName] [dbu $die_x0] [dbu $die_y0] [dbu $die_x1] [dbu $die_y1]]
foreach inst $macros {
  set bbox [$inst getBBox]
  puts $stream [format "macro,%s,%.2f,%.2f,%.2f,%.2f" [$inst getName] [dbu [$bbox xMin]] [dbu [$bbox yMin]] [dbu [$bbox xMax]] [dbu [$bbox yMax]]]
}
close $stream

# Usage per layer
# Gcells with demand and no capacity count as over 100% and stay out of the peak
set total_edges 0
set total_overflow 0
foreach view $views {
  set demand_sum 0.0
  set capacity_sum 0.0
  set peak 0.0
  set peak_index 0
  set over 0
  set closed 0
  for {set index 0} {$index < $cell_count} {incr index} {
    set demand $demand_of($view,$index)
    set cap $capacity($view,$index)
    set demand_sum [expr {$demand_sum + $demand}]
    set capacity_sum [expr {$capacity_sum + $cap}]
    if {$cap == 0} { incr closed }
    if {$demand > $cap} { incr over }
    if {$cap > 0 && $demand / $cap > $peak} {
      set peak [expr {$demand / $cap}]
      set peak_index $index
    }
  }
  if {$capacity_sum == 0} {
    utl::error FLW 86 "$view has no routing capacity"
  }
  if {$view in $layers} {
    incr total_edges $edges_over($view)
    incr total_overflow $overflow($view)
    set label "$view [expr {$vertical($view) ? "vertical" : "horizontal"}]"
    set edge_note [format ", %d edges over capacity by %d tracks" $edges_over($view) $overflow($view)]
  } else {
    set label "$view layers"
    set edge_note ""
  }
  puts [format "Congestion %s: average %.1f%% (demand %.0f of %.0f tracks), peak %.0f%% at gcell (%.1f, %.1f) um, %d gcells over 100%%%s, %d gcells without capacity" \
    $label [expr {100.0 * $demand_sum / $capacity_sum}] $demand_sum $capacity_sum [expr {100.0 * $peak}] \
    [dbu [lindex $x_lines [expr {$peak_index % $nx}]]] [dbu [lindex $y_lines [expr {$peak_index / $nx}]]] $over $edge_note $closed]
}
puts [format "Congestion overflow: %d edges over capacity by %d tracks on %s" $total_edges $total_overflow $route_layers]

# Most used regions
# Windows of 10 x 10 gcells on all layers, sliding by one gcell, taken greedily without overlap
set window 10
set wx [expr {min($window, $nx)}]
set wy [expr {min($window, $ny)}]
set row_demand [lrepeat [expr {$nx + 1}] 0.0]
set row_capacity [lrepeat [expr {$nx + 1}] 0.0]
set sum_demand [list $row_demand]
set sum_capacity [list $row_capacity]
for {set j 0} {$j < $ny} {incr j} {
  set run_demand 0.0
  set run_capacity 0.0
  set next_demand {0.0}
  set next_capacity {0.0}
  for {set i 0} {$i < $nx} {incr i} {
    set index [expr {$j * $nx + $i}]
    foreach name $layers {
      set run_demand [expr {$run_demand + $demand_of($name,$index)}]
      set run_capacity [expr {$run_capacity + $capacity($name,$index)}]
    }
    lappend next_demand [expr {[lindex $row_demand $i+1] + $run_demand}]
    lappend next_capacity [expr {[lindex $row_capacity $i+1] + $run_capacity}]
  }
  set row_demand $next_demand
  set row_capacity $next_capacity
  lappend sum_demand $row_demand
  lappend sum_capacity $row_capacity
}

proc window_sum {table i j} {
  expr {[lindex $table $j+$::wy $i+$::wx] - [lindex $table $j $i+$::wx] - [lindex $table $j+$::wy $i] + [lindex $table $j $i]}
}

set windows {}
for {set j 0} {$j + $wy <= $ny} {incr j} {
  for {set i 0} {$i + $wx <= $nx} {incr i} {
    set cap [window_sum $sum_capacity $i $j]
    if {$cap > 0} { lappend windows [list [expr {[window_sum $sum_demand $i $j] / $cap}] $i $j] }
  }
}
set chosen {}
foreach candidate [lsort -real -decreasing -index 0 $windows] {
  lassign $candidate usage i j
  set free 1
  foreach other $chosen {
    if {abs($i - [lindex $other 1]) < $wx && abs($j - [lindex $other 2]) < $wy} { set free 0; break }
  }
  if {$free} { lappend chosen $candidate }
  if {[llength $chosen] == 5} break
}

set rank 0
foreach candidate $chosen {
  lassign $candidate usage i j
  set worst_layer ""
  set worst_usage -1.0
  foreach name $layers {
    set demand 0.0
    set cap 0.0
    for {set jj $j} {$jj < $j + $wy} {incr jj} {
      for {set ii $i} {$ii < $i + $wx} {incr ii} {
        set demand [expr {$demand + $demand_of($name,[expr {$jj * $nx + $ii}])}]
        set cap [expr {$cap + $capacity($name,[expr {$jj * $nx + $ii}])}]
      }
    }
    if {$cap == 0} continue
    set layer_usage [expr {$demand / $cap}]
    if {$layer_usage > $worst_usage} {
      set worst_usage $layer_usage
      set worst_layer $name
    }
  }
  puts [format "Congestion region %d: (%.1f, %.1f) to (%.1f, %.1f) um, usage %.1f%%, most used %s at %.1f%%" \
    [incr rank] [dbu [lindex $x_edges $i]] [dbu [lindex $y_edges $j]] [dbu [lindex $x_edges $i+$wx]] [dbu [lindex $y_edges $j+$wy]] \
    [expr {100.0 * $usage}] $worst_layer [expr {100.0 * $worst_usage}]]
}
puts "Congestion map: $csv_file"
