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
  # The gate drives one buffer beside it, which is the root of its local tree
  set gclk [[$cell findITerm GCLK] getNet]
  lappend tap_nets [buffer_chain $gclk [load_pins $gclk] [inst_point $cell] [inst_point $cell] ${gate}_driver end]
}

# The ungated clk_core sinks spread over the whole band, so they get three taps, one at
# the centre of each third of the core
set free_pins {}
foreach pin [load_pins $hub_net] {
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
dict for {group pins} $groups {
  if {[llength $pins]} {
    lappend tap_nets [buffer_chain $hub_net $pins $hub [centre_of $pins] clk_core_$group both]
  }
}

# clk_cfg: a buffer at the port and a tap at the centre of its sinks
set port_net [$block findNet clk_cfg]
lappend tap_nets [buffer_chain $port_net [load_pins $port_net] [port_point clk_cfg] [centre_of [load_pins $port_net]] clk_cfg_tap both]

# clk_ts stays the short stock tree from its west port
lappend tap_nets [$block findNet clk_ts]
set tap_nets [lmap net $tap_nets { $net getName }]
