# Procedures that the ECO stages share: the ECO on the routed block (flow/eco.tcl) and
# the electrical rounds on its extracted result (flow/eco_electrical.tcl)

# A gate over this share of the antenna rule on a routed net gets a diode (DR-29)
set antenna_share 0.9

# Hold repair margin and setup floor of the ECO stages
set eco_hold_margin 0.1
set eco_setup_floor 0.4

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

# A net whose pins changed or moved since the signatures were taken loses its wires;
# new nets have none yet. Returns the number of nets whose wires were removed.
proc remove_touched_wires {block signatures_before} {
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
  return $touched
}

# Cells that are already placed stay where they are, so that only new cells move.
# Returns each locked cell with the name of its master.
proc lock_placed {block} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked [list $inst [[$inst getMaster] getName]]
    }
  }
  return $locked
}

# A resized cell may now overlap its neighbours, so it is legalized with the new ones
proc release_resized {locked} {
  foreach entry $locked {
    lassign $entry inst master
    if {[[$inst getMaster] getName] ne $master} {
      $inst setPlacementStatus PLACED
    }
  }
}

proc release_locked {locked} {
  foreach entry $locked {
    [lindex $entry 0] setPlacementStatus PLACED
  }
}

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

# The gate pin that an antenna report names, or nothing for an SRAM pin
proc antenna_pin {name} {
  regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
    return ""
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 53 "antenna report names $name, which is not a connected pin"
  }
  return $iterm
}

# The named gate pins that have no diode on their net
proc gates_without_diode {pins} {
  set found {}
  foreach name $pins {
    set iterm [antenna_pin $name]
    if {$iterm eq ""} continue
    set diode 0
    foreach other [[$iterm getNet] getITerms] {
      if {[[[$other getInst] getMaster] getName] eq "sg13g2_antennanp"} { set diode 1 }
    }
    if {!$diode} { lappend found $iterm }
  }
  return $found
}

# A diode beside a gate pin, on the row of the pin's cell. The names count on from
# ::gate_diodes under the prefix ::gate_diode_prefix.
proc diode_beside {iterm} {
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  lassign [$iterm getAvgXY] found x y
  set diode [odb::dbInst_create $block $diode_master ${::gate_diode_prefix}_$::gate_diodes]
  [$diode findITerm A] connect [$iterm getNet]
  $diode setLocation $x [lindex [[$iterm getInst] getLocation] 1]
  $diode setPlacementStatus PLACED
  incr ::gate_diodes
  return $diode
}

# Pins over a share of their slew or capacitance limit, at any corner loaded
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

# The driver of each named pin's net takes the next drive strength of its cell, or a
# sg13g2_buf_4 after it where the cell has none or is fixed. Buffers and their nets are
# named prefix_N and prefix_net_N. Returns the number of drivers changed.
proc strengthen_drivers {pins prefix} {
  set strengthened 0
  set driven {}
  foreach name $pins {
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
        -buffer_name ${prefix}_$strengthened -net_name ${prefix}_net_$strengthened
      puts "ECO strength: sg13g2_buf_4 after [$inst getName] for $name"
    }
    incr strengthened
  }
  return $strengthened
}

# Detailed route, then up to three rounds of antenna repair, each routed again
proc route_with_antenna_repair {drc_report} {
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas]
    puts "Antenna round $round: $violations nets"
    if {$violations == 0} break
    repair_antennas -iterations 3 -ratio_margin 30
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  }
}

# The last route can leave a gate over the share that had no diode before it: a clean
# rebuild of release 1.1 left hold4425/A at 196.6 of 200 here, which read 200.5 in the
# stricter antenna reading. Each such gate gets a diode beside its pin and its net is
# routed again, until none is left.
proc diodes_after_route {share antenna_report drc_report} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= 3} {incr round} {
    check_antennas -verbose -report_file $antenna_report
    set bare [gates_without_diode [near_limit_gates $antenna_report $share]]
    puts "ECO antenna: [llength $bare] gates over [expr {round($share * 100)}]% of the rule without a diode after route $round"
    if {![llength $bare]} break
    if {$round == 3} {
      utl::error FLW 76 "gates over [expr {round($share * 100)}]% of the antenna rule without a diode after three routes"
    }
    set locked [lock_placed $block]
    global_route -start_incremental
    foreach iterm $bare {
      set net [$iterm getNet]
      diode_beside $iterm
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      puts "ECO antenna: diode beside [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    detailed_placement
    release_locked $locked
    global_route -end_incremental
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
    set violations [check_antennas]
    if {$violations} {
      repair_antennas -iterations 3 -ratio_margin 30
      detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
    }
  }
}

# Needs flow/clock_balance.tcl. A branch whose latest flop reads above the ceiling on
# the routed wires gives back delay ahead of its entry: one pad there takes the next
# shorter delay cell, as long as the branch's earliest flop stays above the floor. Pads are only ever added before
# the ECO, and the ECO's own pads are timed on estimated wires, so a branch can end up
# late once they are routed.
proc trim_late_branches {ceiling floor} {
  set figures [measure]
  set shorter {}
  set cells [dict keys $::pad_cells]
  for {set index 0} {$index < [llength $cells] - 1} {incr index} {
    dict set shorter [lindex $cells $index] [lindex $cells $index+1]
  }
  set trimmed 0
  foreach branch [concat [branches] [gate_branches]] {
    lassign $branch name clock entry
    if {$name in $::regional_gates || $clock eq "clk_ts"} continue
    lassign [dict get $figures $name] entry_arrival low high
    set excess [expr {$high - $ceiling}]
    if {$excess <= 0} continue

    # Pads from the entry upwards, each with the delay that a shorter cell saves
    set candidates {}
    set net [$entry getNet]
    while {1} {
      set pad [net_driver $net]
      if {$pad eq "" || ![string match clock_pad_* [$pad getName]]} break
      set master [[$pad getMaster] getName]
      if {[dict exists $shorter $master]} {
        set saving [expr {[dict get $::pad_cells $master] - [dict get $::pad_cells [dict get $shorter $master]]}]
        if {$low - $saving >= $floor} {
          lappend candidates [list $saving $pad]
        }
      }
      set net [[$pad findITerm A] getNet]
    }
    if {![llength $candidates]} {
      puts [format "Trim %-15s latest %.3f ns, no pad can give back delay above %.3f ns" $name $high $floor]
      continue
    }

    # The smallest saving that covers the excess, else the largest there is
    set candidates [lsort -real -index 0 $candidates]
    set choice [lindex $candidates end]
    foreach candidate $candidates {
      if {[lindex $candidate 0] >= $excess} {
        set choice $candidate
        break
      }
    }
    lassign $choice saving pad
    set master [[$pad getMaster] getName]
    $pad swapMaster [[ord::get_db] findMaster [dict get $shorter $master]]
    incr trimmed
    puts [format "Trim %-15s latest %.3f ns, earliest %.3f ns: %s from %s to %s, about %.2f ns earlier" \
      $name $high $low [$pad getName] $master [dict get $shorter $master] $saving]
  }
  return $trimmed
}
