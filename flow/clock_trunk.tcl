# Clock trunks of clk_core and clk_cfg, built ahead of the tree builder

source $flow_dir/clock_query.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set hub [list [dbu [expr {([$core xMin] + [$core xMax]) / 2}]] [dbu [expr {([$core yMin] + [$core yMax]) / 2}]]]

proc port_point {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [dbu [expr {([$box xMin] + [$box xMax]) / 2}]] [dbu [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Chain of buffers from one point to another, at most one trunk spacing apart. The
# given loads move to the chain's last buffer, whose output net is returned. The chain
# puts its buffers at the start, the end or both of them.
proc buffer_chain {net loads from to name ends} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $::trunk_spacing)))}]
  set first [expr {$ends eq "end" ? 1 : 0}]
  set last [expr {$ends eq "start" ? $count - 1 : $count}]
  set step 0
  for {set point $first} {$point <= $last} {incr point} {
    incr step
    set x [expr {$x0 + ($x1 - $x0) * $point / double($count)}]
    set y [expr {$y0 + ($y1 - $y0) * $point / double($count)}]
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $::trunk_buffer -net [$net getName] \
      -load_pins $loads -location [list $x $y] -buffer_name ${name}_$step -net_name ${name}_net_$step]]
    # The buffer keeps exactly its chain's name, so that later stages find it. Its
    # net gets another name, since a netlist can't give a cell and a wire one name.
    $buffer rename ${name}_$step
    set net [[$buffer findITerm X] getNet]
    $net rename ${name}_net_$step
  }
  puts [format "Trunk %-16s %d buffers over %.0f um to %.0f %.0f, %d loads" $name $step $length $x1 $y1 [llength $loads]]
  return $net
}

# Loads of a net in groups of at most the fanout limit, each behind one trunk buffer
# at its centre, for a net that has room for the given number of groups only
proc group_loads {net pins name room} {
  set groups [split_groups $pins]
  if {[llength $groups] > $room} {
    utl::error FLW 32 "[llength $pins] local gates need [llength $groups] buffers on [$net getName], which has room for $room"
  }
  set index 0
  foreach group $groups {
    incr index
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $::trunk_buffer -net [$net getName] \
      -load_pins $group -location [centre_of $group] -buffer_name ${name}_group_$index -net_name ${name}_group_net_$index]]
    $buffer rename ${name}_group_$index
  }
  return [llength $groups]
}

# Local gates hang on the net that feeds a tap's last buffer, ahead of the tap's pads,
# so that each gate gets pads of its own
proc hang_gates {net gates name} {
  set room [expr {$::max_fanout - [llength [load_pins $net]]}]
  foreach gate $gates {
    set iterm [$gate findITerm CLK]
    $iterm disconnect
    $iterm connect $net
  }
  set pins [lmap gate $gates { sta_pin [$gate findITerm CLK] }]
  set groups [llength $gates]
  if {[llength $pins] > $room} {
    set groups [group_loads $net $pins $name $room]
  }
  puts [format "Gates on %-16s %d local gates, %d loads on its chain" $name [llength $gates] $groups]
}

# Splits a net's clock pins into local gates and the other sinks
proc gate_loads {net} {
  set gates {}
  set sinks {}
  foreach pin [load_pins $net] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[is_clock_gate $inst] && ![is_regional_gate $inst]} {
      lappend gates $inst
    } else {
      lappend sinks $pin
    }
  }
  return [list $gates $sinks]
}

# clk_core: a buffer at the port, one midway down the channel and the hub at the core centre
set port_net [$block findNet clk_core]
set hub_net [buffer_chain $port_net [load_pins $port_net] [port_point clk_core] $hub clk_core_trunk both]

# Out from the hub to each regional gate. Each branch starts with a buffer at the hub,
# so that the hub drives short wires only.
set tap_nets {}
foreach gate $regional_gates {
  set cell [$block findInst $gate.u_cell]
  if {$cell eq "NULL"} {
    utl::error FLW 30 "no regional gate $gate"
  }
  buffer_chain $hub_net [list [sta_pin [$cell findITerm CLK]]] $hub [inst_point $cell] ${gate}_trunk start
  # The gate drives one buffer beside it, which is the root of its local tree. A local
  # gate below it that clocks more than one leaf's flops gets a branch of its own from
  # one more buffer beside the gate, because a gate level inside the tree would come out
  # late. A leaf gate stays on the gate's net until the tree is built.
  set gclk [[$cell findITerm GCLK] getNet]
  set loads {}
  set nested {}
  foreach pin [load_pins $gclk] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[is_clock_gate $inst] && [is_leaf_gate $inst]} continue
    if {[is_clock_gate $inst]} {
      lappend nested $pin
    } else {
      lappend loads $pin
    }
  }
  lappend tap_nets [buffer_chain $gclk $loads [inst_point $cell] [inst_point $cell] ${gate}_driver end]
  if {[llength $nested]} {
    set nested_net [buffer_chain $gclk $nested [inst_point $cell] [inst_point $cell] ${gate}_nested end]
    if {[llength $nested] > $max_fanout} {
      group_loads $nested_net $nested ${gate}_nested $max_fanout
    }
  }
}

# The ungated clk_core sinks spread over the whole band, so they get three taps, one at
# the centre of each third of the core
lassign [gate_loads $hub_net] core_gates hub_pins
set free_pins {}
foreach pin $hub_pins {
  if {![regexp {_trunk_1$} [[sta::sta_to_db_inst [$pin instance]] getName]]} {
    lappend free_pins $pin
  }
}
set core_width [dbu [$core dx]]
set groups {west {} middle {} east {}}
foreach pin $free_pins {
  lassign [inst_point [sta::sta_to_db_inst [$pin instance]]] x y
  set third [expr {min(2, int(3 * ($x - [dbu [$core xMin]]) / $core_width))}]
  dict lappend groups [lindex {west middle east} $third] $pin
}
set taps {}
dict for {group pins} $groups {
  if {[llength $pins]} {
    lappend tap_nets [buffer_chain $hub_net $pins $hub [centre_of $pins] clk_core_$group both]
    lappend taps clk_core_$group
  }
}

# Each local gate on clk_core joins the tap nearest to it
proc nearest_tap {gate taps} {
  lassign [inst_point $gate] x y
  set best ""
  foreach tap $taps {
    lassign [inst_point [lindex [chain_buffers $tap] end]] tap_x tap_y
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $tap]
    }
  }
  return [lindex $best 1]
}
set tap_gates {}
foreach gate $core_gates {
  dict lappend tap_gates [nearest_tap $gate $taps] $gate
}
dict for {tap gates} $tap_gates {
  hang_gates [[[lindex [chain_buffers $tap] end] findITerm A] getNet] $gates $tap
}

# clk_cfg: a buffer at the port and a tap at the centre of its flops; its local gates
# hang ahead of the tap as on clk_core
set port_net [$block findNet clk_cfg]
lassign [gate_loads $port_net] cfg_gates cfg_pins
lappend tap_nets [buffer_chain $port_net $cfg_pins [port_point clk_cfg] [centre_of $cfg_pins] clk_cfg_tap both]
if {[llength $cfg_gates]} {
  hang_gates [[[lindex [chain_buffers clk_cfg_tap] end] findITerm A] getNet] $cfg_gates clk_cfg_tap
}

# clk_ts stays the short stock tree from its west port. Its local gates get their clock
# from a buffer at the port, because the flops behind them have one gate and one leaf
# more than the ungated ones, and the clock's skew limit holds for both. The ungated
# flops then take a buffer at the port of their own, so that the tree builder sees a
# net of flops only.
set port_net [$block findNet clk_ts]
lassign [gate_loads $port_net] ts_gates ts_pins
if {[llength $ts_gates]} {
  set gate_pins [lmap gate $ts_gates { sta_pin [$gate findITerm CLK] }]
  set gate_net [buffer_chain $port_net $gate_pins [port_point clk_ts] [port_point clk_ts] clk_ts_gates end]
  if {[llength $gate_pins] > $max_fanout} {
    group_loads $gate_net $gate_pins clk_ts_gates $max_fanout
  }
  lappend tap_nets [buffer_chain $port_net $ts_pins [port_point clk_ts] [port_point clk_ts] clk_ts_tap end]
} else {
  lappend tap_nets $port_net
}

# Local trees: a local gate drives at most the fanout limit itself. Beyond that its
# flops are split by halves of their spread into groups of at most the limit, each
# behind a leaf buffer at its centre, and so on up until the gate's own net is within
# the limit. SRAM clock pins stay on the gate's net, so that they clock ahead of their
# read registers, as on the regional trees.
set local_buffer sg13g2_buf_8
set local_count 0
proc local_tree {gate} {
  set net [[$gate findITerm GCLK] getNet]
  set pins {}
  set srams 0
  foreach pin [load_pins $net] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      incr srams
    } else {
      lappend pins $pin
    }
  }
  set levels 0
  set buffers 0
  while {[llength $pins] + $srams > $::max_fanout || ($srams && $levels == 0 && [llength $pins])} {
    set next {}
    foreach group [split_groups $pins] {
      set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $::local_buffer -net [$net getName] -load_pins $group \
        -location [centre_of $group] -buffer_name clock_local_$::local_count -net_name clock_local_net_$::local_count]]
      incr ::local_count
      incr buffers
      lappend next [sta_pin [$buffer findITerm A]]
    }
    set pins $next
    incr levels
  }
  # The gate has drive 1, so a tree of more than one level gets a driver beside it
  # that takes the long wires to the level buffers
  if {$levels > 1} {
    insert_buffer -buffer_cell $::local_buffer -net [$net getName] -load_pins $pins -location [inst_point $gate] \
      -buffer_name clock_local_$::local_count -net_name clock_local_net_$::local_count
    incr ::local_count
    incr buffers
  }
  return [list $levels $buffers]
}
foreach gate [local_gates] {
  if {[is_leaf_gate $gate]} continue
  lassign [local_tree $gate] levels buffers
  puts [format "Local tree %-28s %d levels, %d buffers" [gate_name $gate] $levels $buffers]
}
set tap_nets [lmap net $tap_nets { $net getName }]
