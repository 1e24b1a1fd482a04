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
