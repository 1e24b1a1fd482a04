# Padding of the clock trunks, so that every branch reaches its leaves at the
# insertion target and the regional gates clock together

proc arrival_at {iterm clock} {
  set arrival [slow_arrival [sta_pin $iterm]]
  if {![dict exists $arrival $clock]} {
    utl::error FLW 31 "no $clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [dict get $arrival $clock]
}

# Delay cells, longest first, for a delay in ns. The first round fills short of
# the delay, since a pad can be added and never taken back.
proc pad_chain {delay fill} {
  set cells {}
  foreach {cell cell_delay} $::pad_cells {
    while {$delay >= $fill * $cell_delay} {
      lappend cells $cell
      set delay [expr {$delay - $cell_delay}]
    }
  }
  return $cells
}

# Inserts the cells, in order, between a pin and its driver
set pad_count 0
proc pad_before {iterm cells} {
  lassign [inst_point [$iterm getInst]] x y
  foreach cell $cells {
    insert_buffer -buffer_cell $cell -net [[$iterm getNet] getName] -load_pins [list [sta_pin $iterm]] \
      -location [list [expr {$x - 4}] $y] -buffer_name clock_pad_$::pad_count -net_name clock_pad_net_$::pad_count
    incr ::pad_count
  }
}

# Inserts the cells, in order, between a driver and all its loads; returns the last cell
proc pad_after {net cells} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  lassign [inst_point $driver] x y
  foreach cell $cells {
    set pad [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -net [$net getName] \
      -location [list [expr {$x + 4}] $y] -buffer_name clock_pad_$::pad_count -net_name clock_pad_net_$::pad_count]]
    set net [[$pad findITerm X] getNet]
    incr ::pad_count
  }
  return $pad
}

# Branches: name, clock, the pin where the branch enters, the net below it
proc branches {} {
  set block [ord::get_db_block]
  set list {}
  foreach gate $::regional_gates {
    set cell [$block findInst $gate.u_cell]
    lappend list [list $gate clk_core [$cell findITerm CLK] [[$cell findITerm GCLK] getNet]]
  }
  foreach {name clock} {clk_core_west clk_core clk_core_middle clk_core clk_core_east clk_core clk_cfg_tap clk_cfg} {
    set tap [lindex [chain_buffers $name] end]
    if {$tap ne ""} {
      lappend list [list $name $clock [$tap findITerm A] [[$tap findITerm X] getNet]]
    }
  }
  return $list
}

# Parasitics come from placement in the tree stage, from global routing after it,
# and from extraction, read beforehand, on the routed block
set clock_parasitics placement

proc measure {} {
  if {$::clock_parasitics ne "extracted"} {
    estimate_parasitics -$::clock_parasitics
  }
  sta::worst_slack_cmd max
  set figures {}
  foreach branch [branches] {
    lassign $branch name clock entry below
    set entry_arrival [arrival_at $entry $clock]
    set flops {}
    set srams {}
    foreach pin [leaf_pins $below] {
      set arrival [slow_arrival $pin]
      if {![dict exists $arrival $clock]} continue
      if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        lappend srams [list [sta::sta_to_db_pin $pin] [dict get $arrival $clock]]
      } else {
        lappend flops [dict get $arrival $clock]
      }
    }
    set low [tcl::mathfunc::min {*}$flops]
    set high [tcl::mathfunc::max {*}$flops]
    dict set figures $name [list $entry_arrival $low $high $srams]
    set sram_range ""
    if {[llength $srams]} {
      set times [lmap sram $srams { lindex $sram 1 }]
      set sram_range [format ", %d SRAM pins %.3f to %.3f ns" [llength $srams] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    puts [format "Branch %-15s entry %.3f ns, %4d flops %.3f to %.3f ns%s" $name $entry_arrival [llength $flops] $low $high $sram_range]
  }
  return $figures
}

# One round. Delay above the gates brings them into one band, delay below them evens
# out the local trees, and delay above the ungated taps and the clk_cfg tap brings
# their flops to the target too. The correlator's tree is the deepest, so its gate is
# kept at the bottom of the band.
proc balance_round {round fill} {
  set figures [measure]
  set block [ord::get_db_block]
  set target $::insertion_target
  set gate_latest 0.0
  foreach gate $::regional_gates {
    set gate_latest [expr {max($gate_latest, [lindex [dict get $figures $gate] 0])}]
  }
  set gate_earliest [expr {$gate_latest - $::gate_band_target}]

  foreach gate $::regional_gates {
    lassign [dict get $figures $gate] entry low high
    set depth [expr {($low + $high) / 2 - $entry}]
    set above [expr {$gate_earliest - $entry}]
    set cells [pad_chain $above $fill]
    if {[llength $cells]} {
      pad_before [[lindex [chain_buffers ${gate}_trunk] end] findITerm A] $cells
    } else {
      set above 0.0
    }
    set below [expr {$target - $entry - $above - $depth}]
    pad_before [[lindex [chain_buffers ${gate}_driver] 0] findITerm A] [pad_chain $below $fill]
    puts [format "Round %d %-15s %.3f ns above the gate, %.3f ns below" $round $gate $above $below]
  }

  foreach branch [branches] {
    lassign $branch name clock entry
    if {$name in $::regional_gates} continue
    lassign [dict get $figures $name] entry_arrival low high
    set pad [expr {$target - ($low + $high) / 2}]
    pad_before $entry [pad_chain $pad $fill]
    puts [format "Round %d %-15s %.3f ns above the tap" $round $name $pad]
  }

  detailed_placement
}

# SRAM clock pins hang near the root of their gate's tree, ahead of the flops. Each is
# padded to arrive just before its read registers, as the read path needs.
proc balance_srams {fill {target ""}} {
  if {$target eq ""} {
    set target [expr {$::insertion_target - $::sram_lead}]
  }
  set figures [measure]
  foreach gate $::regional_gates {
    foreach sram [lindex [dict get $figures $gate] 3] {
      lassign $sram iterm arrival
      set pad [expr {$target - $arrival}]
      # The buffer that drives the pin adds about 0.2 ns with its wire
      if {$pad >= 0.1} {
        pad_before $iterm [concat [pad_chain [expr {$pad - 0.2}] $fill] sg13g2_buf_4]
      }
      puts [format "SRAM %-28s %.3f ns, %.3f ns added" [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $arrival $pad]
    }
  }
  detailed_placement
}

# The tree builder's top levels can drive more than the kit's fanout limit. The
# loads of such a net are split by halves of its spread into groups of at most the
# limit, and each group gets a buffer at its centre. All loads of the net move one
# level down together, so the tree stays balanced.
set split_count 0
proc split_groups {pins} {
  if {[llength $pins] <= $::max_fanout} {
    return [list $pins]
  }
  set points {}
  foreach pin $pins {
    lassign [inst_point [sta::sta_to_db_inst [$pin instance]]] x y
    lappend points [list $pin $x $y]
  }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lmap point [lsort -real -index $axis $points] { lindex $point 0 }]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 $half-1]] [split_groups [lrange $sorted $half end]]]
}

proc split_fanout {net} {
  set loads [load_pins $net]
  if {[llength $loads] > $::max_fanout} {
    foreach group [split_groups $loads] {
      set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -load_pins $group \
        -location [centre_of $group] -buffer_name clock_split_$::split_count -net_name clock_split_net_$::split_count]]
      incr ::split_count
    }
    puts [format "Split %-24s %d loads into %d groups" [$net getName] [llength $loads] [llength [split_groups $loads]]]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_clock_buffer $inst] && [[$inst findITerm X] getNet] ne "NULL"} {
      split_fanout [[$inst findITerm X] getNet]
    }
  }
}
