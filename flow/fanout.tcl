# Fanout trees for nets that repair_design leaves alone: tie nets and scan_en

# Loads in serpentine order through 20 um rows, cut into groups of up to eight
# that span at most span_um (0 for no limit), each group as
# {centre_x centre_y iterms}
proc load_groups {iterms span_um} {
  set keyed {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    set row [expr {int($y / [ord::microns_to_dbu 20.0])}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $x $y $iterm]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  set span [ord::microns_to_dbu $span_um]
  set runs {}
  set members {}
  foreach item $keyed {
    if {[llength $members]} {
      lassign [lindex $members 0] row key first_x first_y
      set far [expr {$span > 0 && abs([lindex $item 2] - $first_x) + abs([lindex $item 3] - $first_y) > $span}]
      if {[llength $members] == 8 || $far} {
        lappend runs $members
        set members {}
      }
    }
    lappend members $item
  }
  if {[llength $members]} {
    lappend runs $members
  }
  set groups {}
  foreach members $runs {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 2]
      incr sum_y [lindex $member 3]
    }
    set count [llength $members]
    lappend groups [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] [lmap member $members {lindex $member 4}]]
  }
  return $groups
}

# A new cell of the given master at x y driving the iterms on a net of its own
proc drive_group {master name x y iterms} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType SIGNAL
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  set input NULL
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isInputSignal]} {
      set input $iterm
    }
  }
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $input
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Tie cells, one for each eight neighbouring loads. Every kit flop has a reset
# pin, so each flop without a reset ties it high, and repair_tie_fanout gives
# each load a tie cell of its own (about 6,000 cells) whatever its fanout limit.
# An SRAM input gets a tie cell of its own, so that no wire joins two SRAM pins:
# in trial r19 a tie net joined several of u_hist0_b2's BIST pins on Metal2, and
# that piece with the macro's own Metal2 behind those pins read 231 against the
# rule's 200 in the stricter antenna reading, with no diode on it.
proc split_tie_net {tie} {
  set master [$tie getMaster]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  set cell_loads {}
  set groups {}
  foreach load [net_loads $net] {
    if {[[[$load getInst] getMaster] isBlock]} {
      lassign [$load getAvgXY] found x y
      lappend groups [list $x $y [list $load]]
    } else {
      lappend cell_loads $load
    }
  }
  set loads [net_loads $net]
  set count 0
  # The span limit keeps a tie cell's wire short where it feeds a row of cells
  foreach group [concat [load_groups $cell_loads 100.0] $groups] {
    lassign $group x y iterms
    drive_group $master [$tie getName]_$count $x $y $iterms
    incr count
  }
  # A tie that also drives ports keeps them
  if {[llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
  puts [format "Tie %-24s %5d loads, %4d cells" [$master getName] [llength $loads] $count]
}

# A buffer tree of fanout eight under a port net. repair_design skips scan_en,
# whose value is fixed by case analysis in the functional mode.
proc buffer_port_net {port_name master} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  set loads [net_loads $net]
  set sinks [llength $loads]
  set level 0
  set buffers 0
  while {[llength $loads] > 8} {
    set inputs {}
    set count 0
    foreach group [load_groups $loads 0] {
      lassign $group x y iterms
      lappend inputs [drive_group $master ${port_name}_tree_${level}_$count $x $y $iterms]
      incr count
    }
    foreach input $inputs {
      $input connect $net
    }
    incr buffers $count
    set loads $inputs
    incr level
  }
  puts [format "Tree %-12s %5d sinks, %4d buffers in %d levels" $port_name $sinks $buffers $level]
}
