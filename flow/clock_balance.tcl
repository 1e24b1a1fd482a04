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

# Local gates with a branch of their own: every one on an ungated clock, and one
# below a regional gate that clocks more flops than a leaf buffer does. The branch
# enters at the gate's clock pin, so its pads go ahead of the gate.
proc gate_branches {} {
  set list {}
  foreach gate [local_gates] {
    if {[is_leaf_gate $gate]} continue
    set entry [$gate findITerm CLK]
    lappend list [list [gate_name $gate] [clock_port [$entry getNet]] $entry [[$gate findITerm GCLK] getNet]]
  }
  return $list
}

# The tap of the ungated clk_ts flops, where the clock has word gates
proc ts_tap_branch {} {
  set tap [lindex [chain_buffers clk_ts_tap] end]
  if {$tap eq ""} {
    return {}
  }
  return [list [list clk_ts_tap clk_ts [$tap findITerm A] [[$tap findITerm X] getNet]]]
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
  foreach branch [concat [branches] [gate_branches] [ts_tap_branch]] {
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
    if {![llength $flops]} {
      utl::error FLW 33 "branch $name reaches no flop"
    }
    set low [tcl::mathfunc::min {*}$flops]
    set high [tcl::mathfunc::max {*}$flops]
    dict set figures $name [list $entry_arrival $low $high $srams $clock]
    set sram_range ""
    if {[llength $srams]} {
      set times [lmap sram $srams { lindex $sram 1 }]
      set sram_range [format ", %d SRAM pins %.3f to %.3f ns" [llength $srams] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    puts [format "Branch %-15s entry %.3f ns, %4d flops %.3f to %.3f ns%s" $name $entry_arrival [llength $flops] $low $high $sram_range]
  }
  # clk_ts has no insertion target, only its limit and skew, so it is reported whole
  set times {}
  foreach pin [leaf_pins [[ord::get_db_block] findNet clk_ts]] {
    set arrival [slow_arrival $pin]
    if {[dict exists $arrival clk_ts]} {
      lappend times [dict get $arrival clk_ts]
    }
  }
  if {[llength $times]} {
    puts [format "Branch %-15s port,         %4d flops %.3f to %.3f ns" clk_ts [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  return $figures
}

set ts_spread_target 0.4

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

  foreach branch [concat [branches] [gate_branches]] {
    lassign $branch name clock entry
    if {$name in $::regional_gates || $clock eq "clk_ts"} continue
    lassign [dict get $figures $name] entry_arrival low high
    set pad [expr {$target - ($low + $high) / 2}]
    pad_before $entry [pad_chain $pad $fill]
    puts [format "Round %d %-15s %.3f ns above the %s" $round $name $pad [expr {[is_clock_gate [$entry getInst]] ? "gate" : "tap"}]]
  }

  # clk_ts has no insertion target, but its flops behind a word gate have one gate and
  # one leaf more than the ungated ones. The ungated tap is padded until the clock's
  # spread is within 0.4 ns, which keeps 0.2 ns of the 0.6 ns skew limit for routing.
  foreach branch [ts_tap_branch] {
    lassign $branch name clock entry
    set latest 0.0
    dict for {other figure} $figures {
      if {[lindex $figure 4] eq "clk_ts" && $other ne $name} {
        set latest [expr {max($latest, [lindex $figure 2])}]
      }
    }
    lassign [dict get $figures $name] entry_arrival low high
    set pad [expr {$latest - $::ts_spread_target - $low}]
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
  dict for {name figure} $figures {
    foreach sram [lindex $figure 3] {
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

# A leaf gate takes the place of a leaf buffer of its regional gate's tree. The gate
# takes about twice a leaf buffer's delay into its flops, so its clock pin joins the net
# one level above the nearest leaf that has room for one more load, and its flops come
# out with their neighbours'.
proc tree_leaves {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![is_clock_buffer $inst] || [[$inst findITerm X] getNet] eq "NULL"} continue
    set output [[$inst findITerm X] getNet]
    set drives_flops 0
    foreach load [$output getITerms] {
      set master [[$load getInst] getMaster]
      if {[$load isInputSignal] && [$master isSequential] && ![is_clock_gate [$load getInst]]} {
        set drives_flops 1
      }
    }
    if {$drives_flops} {
      lappend leaves $inst
    }
    lappend leaves {*}[tree_leaves $output]
  }
  return $leaves
}

proc place_leaf_gates {} {
  set placed 0
  foreach gate [local_gates] {
    if {![is_leaf_gate $gate]} continue
    set regional [regional_gate_above [[$gate findITerm CLK] getNet]]
    set root [[lindex [chain_buffers ${regional}_driver] 0] findITerm X]
    lassign [inst_point $gate] x y
    set best ""
    foreach leaf [tree_leaves [$root getNet]] {
      set parent [[$leaf findITerm A] getNet]
      set level [net_driver $parent]
      if {$level ne "" && [is_clock_buffer $level]} {
        set parent [[$level findITerm A] getNet]
      }
      if {[llength [load_pins $parent]] >= $::max_fanout} continue
      lassign [inst_point $leaf] leaf_x leaf_y
      set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $parent]
      }
    }
    if {$best eq ""} {
      utl::error FLW 34 "no leaf of $regional has room for [gate_name $gate]"
    }
    set iterm [$gate findITerm CLK]
    $iterm disconnect
    $iterm connect [lindex $best 1]
    incr placed
  }
  puts "Leaf gates: $placed in place of a leaf buffer"
}

# Tree buffers are sized for slew, leaves first: each takes the smallest of the given
# cells whose loads see at most the given slew at the slow corner. A sized cell drops
# the estimated wires of the net that it loads, so every level is estimated again
# before it is sized, and the loads are checked again once the parents are smaller.
proc buffer_height {inst} {
  if {[dict exists $::buffer_heights $inst]} {
    return [dict get $::buffer_heights $inst]
  }
  set height 0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] && [dict exists $::buffer_heights_open [$iterm getInst]]} {
      set height [expr {max($height, [buffer_height [$iterm getInst]] + 1)}]
    }
  }
  dict set ::buffer_heights $inst $height
  return $height
}

proc load_slew {inst} {
  set worst 0.0
  foreach pin [load_pins [[$inst findITerm X] getNet]] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc size_clock_buffers {leaf_cells leaf_slew level_cells level_slew} {
  set block [ord::get_db_block]
  set ::buffer_heights {}
  set ::buffer_heights_open {}
  foreach inst [$block getInsts] {
    if {[regexp {^(clkbuf_|clock_split_|clock_local_)} [$inst getName]] && [is_clock_buffer $inst]
        && [[$inst findITerm X] getNet] ne "NULL"} {
      dict set ::buffer_heights_open $inst 1
    }
  }
  set order [lsort -integer -index 0 [lmap inst [dict keys $::buffer_heights_open] { list [buffer_height $inst] $inst }]]
  set choices {}
  set current -1
  foreach item $order {
    lassign $item height inst
    if {$height != $current} {
      estimate_parasitics -placement
      set current $height
    }
    set cells [expr {$height == 0 ? $leaf_cells : $level_cells}]
    set limit [expr {$height == 0 ? $leaf_slew : $level_slew}]
    dict set choices $inst [list $cells $limit]
    foreach cell $cells {
      $inst swapMaster [[ord::get_db] findMaster $cell]
      if {[load_slew $inst] <= $limit} break
    }
  }
  for {set pass 1} {$pass <= 4} {incr pass} {
    estimate_parasitics -placement
    set raised 0
    foreach item $order {
      set inst [lindex $item 1]
      lassign [dict get $choices $inst] cells limit
      if {[load_slew $inst] <= $limit} continue
      set index [lsearch $cells [[$inst getMaster] getName]]
      if {$index >= 0 && $index < [llength $cells] - 1} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $cells $index+1]]
        incr raised
      }
    }
    if {!$raised} break
  }
  set counts {}
  foreach item $order {
    lassign $item height inst
    dict incr counts "[expr {$height == 0 ? "leaf" : "level"}] [[$inst getMaster] getName]"
  }
  puts "Clock buffers sized: [join [lmap {key count} $counts { format "%s %d" $key $count }] {, }]"
  detailed_placement
}
