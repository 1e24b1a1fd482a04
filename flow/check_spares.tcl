# Holds the spare cell groups of a placed or final database (or DEF) to their lattice, reach and places
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/spare_lib.tcl

set layout $::env(LAYOUT)
set from_def [expr {[file extension $layout] eq ".def"}]
if {$from_def} {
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
proc um {value} { ord::microns_to_dbu $value }

set failures 0
proc result {passed name detail} {
  if {$passed} {
    puts [format "PASS  %-18s %s" $name $detail]
  } else {
    puts [format "FAIL  %-18s %s" $name $detail]
    incr ::failures
  }
}

# Kinds and the cells a group must hold, tie cells included
array set kind_master {}
set high_loads 0
set low_loads 0
foreach {kind master pins} $spare_kinds {
  set kind_master($kind) $master
  if {![dict exists $spare_group $kind]} continue
  foreach {pin level} $pins {
    if {$level eq "high"} {
      incr high_loads [dict get $spare_group $kind]
    } elseif {$level eq "low"} {
      incr low_loads [dict get $spare_group $kind]
    }
  }
}
set group_cells $spare_group
dict set group_cells tiehi [expr {($high_loads + $max_fanout - 1) / $max_fanout}]
dict set group_cells tielo [expr {($low_loads + $max_fanout - 1) / $max_fanout}]
set group_size 0
foreach count [dict values $group_cells] {
  incr group_size $count
}

# Spare-named cells by group
set spares {}
set groups [dict create]
set faults {}
set wrong_masters {}
foreach inst [$block getInsts] {
  if {![spare_named $inst]} continue
  lappend spares $inst
  set name [$inst getName]
  dict lappend groups [spare_group_of $name] $inst
  set fault [spare_fault $inst]
  if {$fault ne ""} {
    lappend faults $fault
  }
  regexp $spare_pattern $name -> unit number kind
  if {![info exists kind_master($kind)] || [[$inst getMaster] getName] ne $kind_master($kind)} {
    lappend wrong_masters "$name [[$inst getMaster] getName]"
  }
}
set none "no spare-named cell in the layout"
result [expr {[llength $spares] && ![llength $faults]}] "true spares" \
  [expr {[llength $spares] ? "[llength $spares] spare-named cells, [llength $faults] not spares [lrange $faults 0 2]" : $none}]
result [expr {[llength $spares] && ![llength $wrong_masters]}] "masters" \
  [expr {[llength $spares] ? "[llength $wrong_masters] spares on a master other than their kind's [lrange $wrong_masters 0 2]" : $none}]

# Every group complete
set incomplete {}
set spare_area 0.0
dict for {group members} $groups {
  set found [dict create]
  foreach inst $members {
    regexp $spare_pattern [$inst getName] -> unit number kind
    dict incr found $kind
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [dbu [$master getWidth]] * [dbu [$master getHeight]]}]
  }
  foreach kind [lsort -unique [concat [dict keys $group_cells] [dict keys $found]]] {
    set want [expr {[dict exists $group_cells $kind] ? [dict get $group_cells $kind] : 0}]
    set have [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
    if {$have != $want} {
      lappend incomplete "$group $kind $have of $want"
    }
  }
}
result [expr {[dict size $groups] && ![llength $incomplete]}] "groups complete" \
  [expr {[dict size $groups] ? [format "%d groups of %d cells, %.0f um2 in all, %d shortfalls %s" [dict size $groups] \
    $group_size $spare_area [llength $incomplete] [lrange $incomplete 0 2]] : $none}]

# Group count against the lattice that the placement builds over the band between
# the SRAM rows. The core is the die less the flow's margins, since a DEF carries
# only the die.
set die [$block getDieArea]
lassign $core_margin margin_x margin_y
set core_lx [expr {[$die xMin] + [um $margin_x]}]
set core_ly [expr {[$die yMin] + [um $margin_y]}]
set core_ux [expr {[$die xMax] - [um $margin_x]}]
set core_uy [expr {[$die yMax] - [um $margin_y]}]
set band_low $core_ly
set band_high $core_uy
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] == $core_ly} {
    set band_low [expr {max($band_low, [$box yMax] + [um $macro_halo])}]
  } else {
    set band_high [expr {min($band_high, [$box yMin] - [um $macro_halo])}]
  }
}
set row_count [expr {int(round(double($band_high - $band_low) / [um $spare_pitch])) + 1}]
set column_count [expr {int(round(double($core_ux - $core_lx) / [um $spare_pitch]))}]
set lattice_groups [expr {(($row_count + 1) / 2) * $column_count + ($row_count / 2) * ($column_count + 1)}]
set group_minimum 48
result [expr {[dict size $groups] == $lattice_groups && [dict size $groups] >= $group_minimum}] "group count" \
  "[dict size $groups] groups, the lattice gives $lattice_groups in $row_count rows (at least $group_minimum)"

# Held: gates dont_touch, every spare fixed where it was legalized
set touchable {}
set movable {}
foreach inst $spares {
  regexp $spare_pattern [$inst getName] -> unit number kind
  if {$kind ne "flop" && ![$inst isDoNotTouch]} {
    lappend touchable [$inst getName]
  }
  if {![$inst isFixed]} {
    lappend movable "[$inst getName] [$inst getPlacementStatus]"
  }
}
if {$from_def} {
  result 0 "dont_touch" "a DEF carries no dont_touch flag, so this needs the database"
} else {
  result [expr {[llength $spares] && ![llength $touchable]}] "dont_touch" \
    [expr {[llength $spares] ? "[llength $touchable] spare gates without dont_touch [lrange $touchable 0 2]" : $none}]
}
result [expr {[llength $spares] && ![llength $movable]}] "fixed" \
  [expr {[llength $spares] ? "[llength $movable] spares not fixed in place [lrange $movable 0 2]" : $none}]

# Reach: the straight line from each flop of the design to the nearest group centre
set centres {}
dict for {group members} $groups {
  set lx inf
  set ly inf
  set ux -inf
  set uy -inf
  foreach inst $members {
    set box [$inst getBBox]
    set lx [expr {min($lx, [$box xMin])}]
    set ly [expr {min($ly, [$box yMin])}]
    set ux [expr {max($ux, [$box xMax])}]
    set uy [expr {max($uy, [$box yMax])}]
  }
  lappend centres [list $group [expr {($lx + $ux) / 2.0}] [expr {($ly + $uy) / 2.0}]]
}
# A DEF has no Liberty behind it, so flops are found by the kit's master names; the
# clock gates are latches, not flops
set flops 0
set worst -1.0
set worst_flop ""
set worst_group ""
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_(s?df|dl[hl])} [[$inst getMaster] getName]] || [is_spare $inst]} continue
  incr flops
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest inf
  set nearest_group ""
  foreach group_centre $centres {
    lassign $group_centre group group_x group_y
    set distance [expr {hypot($x - $group_x, $y - $group_y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set nearest_group $group
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_flop [$inst getName]
    set worst_group $nearest_group
  }
}
if {!$flops || ![llength $centres]} {
  result 0 "reach" "$flops flops and [llength $centres] groups, nothing to measure"
} else {
  set worst [expr {$worst / [$block getDbUnitsPerMicron]}]
  result [expr {$worst <= $spare_reach}] "reach" \
    [format "worst %.1f um (at most %.0f) from %s to group %s, over %d flops" $worst $spare_reach $worst_flop $worst_group $flops]
}

# Places: name, master, origin in um and orientation of every spare
set lines {}
foreach inst $spares {
  lassign [$inst getLocation] x y
  lappend lines [format "%s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] [dbu $x] [dbu $y] [$inst getOrient]]
}
set lines [lsort $lines]
if {[info exists ::env(SPARE_LIST)] && $::env(SPARE_LIST) ne ""} {
  set list_file $::env(SPARE_LIST)
} else {
  set list_file $build_dir/spares_[file rootname [file tail $layout]].txt
}
set stream [open $list_file w]
puts -nonewline $stream [join [concat $lines {{}}] "\n"]
close $stream
puts "      [llength $lines] spares listed in $list_file"

if {[info exists ::env(REFERENCE)] && $::env(REFERENCE) ne ""} {
  set reference $::env(REFERENCE)
  if {[catch {open $reference} stream]} {
    result 0 "places" "can't read the reference list $reference"
  } else {
    set wanted [dict create]
    foreach line [split [read $stream] "\n"] {
      if {$line ne ""} {
        dict set wanted [lindex $line 0] $line
      }
    }
    close $stream
    set have [dict create]
    foreach line $lines {
      dict set have [lindex $line 0] $line
    }
    set differences {}
    foreach name [lsort -unique [concat [dict keys $wanted] [dict keys $have]]] {
      set was [expr {[dict exists $wanted $name] ? [lrange [dict get $wanted $name] 1 end] : "missing"}]
      set now [expr {[dict exists $have $name] ? [lrange [dict get $have $name] 1 end] : "missing"}]
      if {$was ne $now} {
        lappend differences "$name: $was, now $now"
      }
    }
    result [expr {[dict size $wanted] && ![llength $differences]}] "places" \
      "[llength $differences] of [dict size $wanted] spares differ from $reference"
    foreach difference [lrange $differences 0 4] {
      puts "      $difference"
    }
  }
}

# Utilization: cells and macros over the core, fillers left out
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set used [expr {$used + [dbu [$master getWidth]] * [dbu [$master getHeight]]}]
}
set core_area [expr {[dbu [expr {$core_ux - $core_lx}]] * [dbu [expr {$core_uy - $core_ly}]]}]
set utilization_limit 53.6
set measured [expr {100 * $used / $core_area}]
result [expr {$measured <= $utilization_limit}] "utilization" \
  [format "%.2f%% with the spares, %.2f%% without (at most %.1f%%)" $measured [expr {100 * ($used - $spare_area) / $core_area}] $utilization_limit]

if {$failures} {
  puts "Spare check: $failures failed"
  exit 1
}
puts "Spare check: all passed"
