# Procedures shared by the PHOTONS ECO script and its repair rounds

# A layout with the constraints, wire models and routing settings of the routed block
proc open_layout {file} {
  read_db $file
  set ::clock_tree_built 1
  read_constraints
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  set_routing_layers -signal $::route_layers -clock $::route_layers
  foreach {layer adjustment} $::route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

proc read_names {file} {
  if {![file exists $file]} {
    utl::error FLW 60 "no list $file"
  }
  set stream [open $file]
  set names {}
  foreach line [split [read $stream] "\n"] {
    # The name is the first word, taken as it stands, because it holds backslashes
    if {[regexp {^\s*([^#\s]\S*)} $line -> name]} { lappend names $name }
  }
  close $stream
  return $names
}

# Every pin of a net, with its cell, place and orientation
proc pin_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list [$bterm getName]]
  }
  return [lsort $pins]
}

proc wire_print {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return "" }
  set count [$wire count]
  set text $count
  for {set index 0} {$index < $count} {incr index} {
    append text " " [$wire getOpcode $index] ":" [$wire getData $index]
  }
  return $text
}

proc cell_connections {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return $pins
}

proc signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { lappend nets $net }
  }
  return $nets
}

# Start database, read beside the edit: its cells, the pins of its nets and their wires
proc start_record {file} {
  set start [odb::dbDatabase_create]
  odb::read_db $start $file
  set start_block [[$start getChip] getBlock]
  set cells {}
  set connections {}
  foreach inst [$start_block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    dict set connections [$inst getName] [cell_connections $inst]
  }
  set pins {}
  set wires {}
  foreach net [signal_nets $start_block] {
    dict set pins [$net getName] [pin_signature $net]
    dict set wires [$net getName] [wire_print $net]
  }
  odb::dbDatabase_destroy $start
  return [list $cells $connections $pins $wires]
}

proc mean {values} {
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  return [expr {$sum / [llength $values]}]
}

# Start cells keep their place: each legalization runs with them locked and checks them after
proc start_insts {} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::start_cells [$inst getName]]} { lappend insts $inst }
  }
  return $insts
}

proc legalize {} {
  set locked {}
  foreach inst [start_insts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set moved {}
  foreach inst [start_insts] {
    lassign [dict get $::start_cells [$inst getName]] master location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      lappend moved [$inst getName]
    }
  }
  if {[llength $moved]} {
    utl::error FLW 65 "[llength $moved] start cells moved, first [lrange $moved 0 4]"
  }
  check_placement
}

proc worst_slack {delay corner} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -corner $corner] {
    if {$worst eq "" || [$path slack] < $worst} { set worst [$path slack] }
  }
  return [expr {$worst * 1e9}]
}

# Pins are keyed by the timer's names, which escape brackets unlike the database's
proc pin_key {iterm} {
  get_full_name [sta_pin $iterm]
}

proc core_arrivals {} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set arrival [slow_arrival $pin]
    if {[dict exists $arrival clk_core]} {
      dict set arrivals [get_full_name $pin] [dict get $arrival clk_core]
    }
  }
  return $arrivals
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Every net whose pins changed or moved since the start loses its wires. A plain global
# route on a routed block routes only the nets without wires and keeps the rest. The
# incremental route (-start_incremental, -end_incremental) was tried first and left 53 of
# the mock edit's 303 new nets without a route, with no message.
proc drop_changed_wires {reference_pins} {
  set unrouted 0
  foreach net [signal_nets [ord::get_db_block]] {
    set name [$net getName]
    if {!([dict exists $reference_pins $name] && [dict get $reference_pins $name] eq [pin_signature $net]) && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  return $unrouted
}

proc route_global {} {
  global_route -allow_congestion
  set unrouted {}
  foreach net [signal_nets [ord::get_db_block]] {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted]} {
    utl::error FLW 73 "[llength $unrouted] nets have neither wires nor a global route, first [lrange $unrouted 0 4]"
  }
}

# DRT-1231 (a pin without access point) can stop the router on a net that the ECO did not
# touch. That net's wires are removed too and the router runs again.
proc route_detailed {name} {
  set report $::build_dir/eco_pc_${name}_drc.rpt
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -droute_end_iter 64 -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {Pin (\S+) does not have access point} "$log $message"]
    if {![llength $pins] || $attempt == 4} {
      utl::error FLW 74 "detailed route stopped: $message"
    }
    foreach {match pin} $pins {
      regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
      set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name]
      set net [$iterm getNet]
      puts "Detailed route: $pin has no access point, wires of [$net getName] removed"
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
  }
  for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas]
    puts "Antenna round $round: $violations nets"
    if {$violations == 0} break
    repair_antennas -iterations 3 -ratio_margin 30
    detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
  }
  set stream [open $report]
  set markers [regexp -all {violation type} [read $stream]]
  close $stream
  return $markers
}

# Slew, capacitance and fanout violations, counted from the checker's report, since
# sta::max_fanout_violation_count crashes in this build
proc limit_violations {} {
  set counts {}
  foreach check {-max_slew -max_capacitance -max_fanout} {
    utl::teeStringBegin
    report_check_types $check -violators -max_count 100000
    set report [utl::teeStringEnd]
    set count 0
    foreach line [split $report "\n"] {
      if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin]} continue
      if {$check eq "-max_fanout" && [fanout_without_diodes $pin] <= $::max_fanout} continue
      incr count
    }
    lappend counts $count
  }
  return $counts
}

# The release's SRAM input diodes sit on nets that already drive eight loads. They are
# no fanout for sign-off, but the timer counts them.
proc fanout_without_diodes {pin} {
  set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} { incr loads }
  }
  return $loads
}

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

# Gate pins over this share of the antenna rule on some layer, from check_antennas' verbose report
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
  # A report without gates is no reading: a later check_antennas without -report_file
  # empties the file, which left every round's report of run r13 empty
  if {!$read} {
    utl::error FLW 75 "antenna report $report names no gate pin"
  }
  return [dict keys $pins]
}

# Nets whose wires differ from the start's
proc rerouted_nets {} {
  set nets [dict create]
  foreach net [signal_nets [ord::get_db_block]] {
    set name [$net getName]
    set print [wire_print $net]
    if {$print eq ""} continue
    if {![dict exists $::start_wires $name] || [dict get $::start_wires $name] ne $print} {
      dict set nets $name 1
    }
  }
  return $nets
}

# The release gives a diode to every gate over 90% of the rule on its routed block, but
# its last route can leave a few more over that share, which it only counts ("gates
# still over 90%"). A clean rebuild of release 1.1 left hold4425/A at 196.6 of 200 there
# (200.5 in the stricter antenna reading of run r13's ECO layout). So every gate over the
# share whose net has no diode gets one, on start nets too; one on the pin's own net is enough.
set antenna_share 0.9
proc near_limit_gates_without_diode {name} {
  set report $::build_dir/eco_pc_${name}_antenna.rpt
  check_antennas -verbose -report_file $report
  set pins {}
  foreach pin [near_limit_gates $report $::antenna_share] {
    regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set diode 0
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] getName] eq "sg13g2_antennanp"} { set diode 1 }
    }
    if {!$diode} { lappend pins $iterm }
  }
  return $pins
}

# A start cell that the repair resized stays only where its new size fits in its place,
# because a start cell may not move. Any other resize is undone.
proc box_overlap {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

proc settle_resized {} {
  set block [ord::get_db_block]
  set resized {}
  foreach inst [start_insts] {
    set start_master [lindex [dict get $::start_cells [$inst getName]] 0]
    if {[[$inst getMaster] getName] ne $start_master} { lappend resized $inst }
  }
  set kept 0
  set reverted 0
  foreach inst $resized {
    set box [$inst getBBox]
    set fits 1
    foreach row [$block getRows] {
      if {[box_overlap [$row getBBox] $box] && ([[$row getBBox] xMax] < [$box xMax] || [[$row getBBox] xMin] > [$box xMin])} { set fits 0 }
    }
    foreach other [$block getInsts] {
      if {$other ne $inst && [box_overlap [$other getBBox] $box]} { set fits 0; break }
    }
    if {$fits} {
      incr kept
    } else {
      $inst swapMaster [[ord::get_db] findMaster [lindex [dict get $::start_cells [$inst getName]] 0]]
      incr reverted
    }
  }
  return [list $kept $reverted]
}

