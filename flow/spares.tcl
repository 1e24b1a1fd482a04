# Spare cell groups on a staggered lattice over the standard-cell band, after global placement

source $flow_dir/spare_lib.tcl
set block [ord::get_db_block]

# The band between the two SRAM rows, beyond their halos
set core [$block getCoreArea]
set band_low [$core yMin]
set band_high [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] == [$core yMin]} {
    set band_low [expr {max($band_low, [$box yMax] + [um $macro_halo])}]
  } else {
    set band_high [expr {min($band_high, [$box yMin] - [um $macro_halo])}]
  }
}
set band_width [expr {[$core xMax] - [$core xMin]}]

# Rows about spare_pitch apart, the outer rows a quarter pitch inside the band. Even
# rows hold groups at the centres of equal columns, odd rows one more, from edge to
# edge, so that each point of the band lies within about 130 um of a group.
set row_count [expr {int(round(double($band_high - $band_low) / [um $spare_pitch])) + 1}]
set row_pitch [expr {double($band_high - $band_low) / ($row_count - 1 + 2 * $spare_row_inset)}]
set column_count [expr {int(round(double($band_width) / [um $spare_pitch]))}]
set sites {}
for {set row 0} {$row < $row_count} {incr row} {
  set y [expr {$band_low + $row_pitch * ($spare_row_inset + $row)}]
  if {$row % 2 == 0} {
    set pitch [expr {double($band_width) / $column_count}]
    for {set column 0} {$column < $column_count} {incr column} {
      lappend sites [list [expr {[$core xMin] + $pitch * ($column + 0.5)}] $y]
    }
  } else {
    set edge [um $spare_edge_inset]
    set pitch [expr {double($band_width - 2 * $edge) / $column_count}]
    for {set column 0} {$column <= $column_count} {incr column} {
      lappend sites [list [expr {[$core xMin] + $edge + $pitch * $column}] $y]
    }
  }
}

# Unit of a site: the one with most flops within reach, by their top-level instance
set unit_names {u_corr corr u_sf sf u_ph_fifo fifo u_seq seq u_rec rec u_fold fold u_axi axi
  u_hist_set0 hist0 u_hist_set1 hist1 u_code code}
set flops {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [spare_named $inst]} continue
  set top [lindex [split [$inst getName] .] 0]
  if {[dict exists $unit_names $top]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y [dict get $unit_names $top]]
  }
}
proc site_unit {x y} {
  set reach [um $::spare_reach]
  set counts [dict create]
  set nearest ""
  set nearest_distance inf
  foreach flop $::flops {
    lassign $flop flop_x flop_y unit
    set distance [expr {hypot($flop_x - $x, $flop_y - $y)}]
    if {$distance <= $reach} {
      dict incr counts $unit
    }
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest $unit
    }
  }
  set best $nearest
  set most 0
  foreach unit [lsort [dict keys $counts]] {
    if {[dict get $counts $unit] > $most} {
      set most [dict get $counts $unit]
      set best $unit
    }
  }
  return $best
}

proc spare_cell {group kind index} {
  foreach {each master pins} $::spare_kinds {
    if {$each eq $kind} {
      return [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] spare_${group}_${kind}_$index]
    }
  }
}

# One group: cells in three rows around the site, inputs on tie cells of the group,
# eight loads a tie cell for the kit's fanout limit
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spare_count 0
set spare_area 0.0
set group_number 0
foreach site $sites {
  lassign $site site_x site_y
  set group [format "%s_%02d" [site_unit $site_x $site_y] $group_number]
  incr group_number

  set cells {}
  foreach {kind count} $spare_group {
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [spare_cell $group $kind $index]
    }
  }
  set high_loads {}
  set low_loads {}
  foreach inst $cells {
    regexp $spare_pattern [$inst getName] -> unit number kind
    foreach {each master pins} $spare_kinds {
      if {$each ne $kind} continue
      foreach {pin level} $pins {
        if {$level eq "high"} {
          lappend high_loads [$inst findITerm $pin]
        } elseif {$level eq "low"} {
          lappend low_loads [$inst findITerm $pin]
        }
      }
    }
  }
  set ties {}
  foreach {kind loads} [list tiehi $high_loads tielo $low_loads] {
    for {set first 0} {$first < [llength $loads]} {incr first $max_fanout} {
      set index [expr {$first / $max_fanout}]
      set tie [spare_cell $group $kind $index]
      set net [odb::dbNet_create $block spare_${group}_${kind}_${index}_net]
      $net setSigType SIGNAL
      [$tie findITerm [expr {$kind eq "tiehi" ? "L_HI" : "L_LO"}]] connect $net
      foreach load [lrange $loads $first [expr {$first + $max_fanout - 1}]] {
        $load connect $net
      }
      $net setDoNotTouch 1
      lappend ties $tie
    }
  }
  set cells [concat $ties $cells]

  # Rows of up to a third of the group's width, centred on the site
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set row_width [expr {$width / 3 + [um 5]}]
  set x [expr {int($site_x - $row_width / 2)}]
  set y [expr {int($site_y - $row_height)}]
  set start_x $x
  foreach inst $cells {
    set master [$inst getMaster]
    if {$x - $start_x + [$master getWidth] > $row_width} {
      set x $start_x
      incr y $row_height
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [$master getWidth]
    incr spare_count
    set spare_area [expr {$spare_area + [dbu [$master getWidth]] * [dbu [$master getHeight]]}]
  }
}
# global_connect passes over dont_touch cells, so the gates are held once they have supplies
global_connect
foreach inst [spare_cells $block] {
  if {![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}
puts [format "Spares: %d groups, %d cells, %.0f um2, rows %.1f um apart" [llength $sites] $spare_count $spare_area [dbu [expr {int($row_pitch)}]]]
