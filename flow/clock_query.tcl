# Clock tree queries shared by the flow and the clock check

# Clock arrival in ns at a pin, per clock, at the slow corner
proc slow_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ slow \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
        dict lappend times $clock [expr {[$path arrival] * 1e9}]
      }
    }
    $paths finish
  }
  set arrival {}
  dict for {clock values} $times {
    dict set arrival $clock [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
  }
  return $arrival
}

proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [dbu [expr {([$box xMin] + [$box xMax]) / 2}]] [dbu [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc sta_pin {iterm} {
  sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Buffers of a named chain, in order from its start
proc chain_buffers {name} {
  set buffers {}
  for {set step 1} {[set buffer [[ord::get_db_block] findInst ${name}_$step]] ne "NULL"} {incr step} {
    lappend buffers $buffer
  }
  return $buffers
}

proc is_clock_buffer {inst} {
  regexp {^sg13g2_(buf_\d+|dlygate4sd\d_1)$} [[$inst getMaster] getName]
}

# Clock gates: the five regional ones on the trunk, and local gates anywhere else
proc is_clock_gate {inst} {
  expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"}
}

proc gate_name {inst} {
  regsub {\.u_cell$} [$inst getName] {} name
  return $name
}

proc is_regional_gate {inst} {
  expr {[is_clock_gate $inst] && [gate_name $inst] in $::regional_gates}
}

proc local_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_clock_gate $inst] && ![is_regional_gate $inst]} {
      lappend gates $inst
    }
  }
  return $gates
}

# The cell that drives a net, or an empty string for a port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The clock port above a net, through buffers and gates
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} break
    if {[is_clock_gate $driver]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_clock_buffer $driver]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
    if {$net eq "NULL"} break
  }
  return ""
}

# A local gate below a regional gate that drives at most the fanout limit of flops
# takes the place of one leaf buffer of that gate's tree
proc is_leaf_gate {gate} {
  if {[regional_gate_above [[$gate findITerm CLK] getNet]] eq ""} {
    return 0
  }
  set loads 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![$master isSequential] || [is_clock_gate [$iterm getInst]]} {
      return 0
    }
    incr loads
  }
  return [expr {$loads <= $::max_fanout}]
}

# The regional gate above a net, through buffers and local gates, or an empty string
proc regional_gate_above {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[is_regional_gate $driver]} {
      return [gate_name $driver]
    }
    if {[is_clock_gate $driver]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_clock_buffer $driver]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Clock pins of flops and SRAMs below a net, through the tree's buffers
proc leaf_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_clock_buffer $inst]} {
      # The tree builder's dummy loads drive nothing
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend pins {*}[leaf_pins $output]
      }
    } elseif {[is_clock_gate $inst]} {
      # The kit's gate counts as sequential, so it is passed through before that test
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins {*}[leaf_pins [[$inst findITerm GCLK] getNet]]
      }
    } elseif {[$master isBlock] || [$master isSequential]} {
      lappend pins [sta_pin $iterm]
    }
  }
  return $pins
}

proc load_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [sta_pin $iterm]
    }
  }
  return $pins
}

proc centre_of {pins} {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [inst_point [sta::sta_to_db_inst [$pin instance]]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

# Pins split by halves of their spread into groups of at most the fanout limit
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
