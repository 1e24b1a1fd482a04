# Functional ECO, logical edit: applies the delta of flow/eco_cones.py to the routed database
set start $::env(ECO_START)
set delta_file $::env(ECO_DELTA)
set out $::env(ECO_OUT)
file mkdir $out

read_db $start
set db [ord::get_db]
set block [ord::get_db_block]

# Delta, one Tcl list a line
set delta {}
set channel [open $delta_file]
while {[gets $channel line] >= 0} {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
  lappend delta $line
}
close $channel
puts "Delta: [llength $delta] lines from $delta_file"

proc fail {message} {
  utl::error FLW 130 $message
}

# A net's driving pin and its loads other than antenna diodes
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

proc is_diode {inst} {
  expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}
}

proc signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_buffer {inst} {
  regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}

# New nets and cells first, so that connections can name them in any order
set new_nets [dict create]
set new_cells [dict create]
foreach line $delta {
  switch [lindex $line 0] {
    net {
      set name [lindex $line 1]
      if {[$block findNet $name] ne "NULL"} { fail "net $name exists already" }
      set net [odb::dbNet_create $block $name]
      $net setSigType SIGNAL
      dict set new_nets $name $net
    }
    cell {
      lassign $line - name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} { fail "no master $master_name" }
      if {[$block findInst $name] ne "NULL"} { fail "cell $name exists already" }
      dict set new_cells $name [odb::dbInst_create $block $master $name]
    }
  }
}

# Source of a connection in the start database
set gaining [dict create]
proc source_net {words} {
  global block new_nets gaining
  set kind [lindex $words 0]
  switch $kind {
    net {
      return [dict get $new_nets [lindex $words 1]]
    }
    pin {
      lassign $words - inst_name pin
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} { fail "no cell $inst_name in the start database" }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} { fail "no pin $pin on $inst_name" }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${inst_name}_$pin]
        $net setSigType SIGNAL
        $iterm connect $net
      }
    }
    port {
      # Behind the port buffer and any hold delay cells, where the logic already loads it
      set bterm [$block findBTerm [lindex $words 1]]
      if {$bterm eq "NULL"} { fail "no port [lindex $words 1]" }
      set net [$bterm getNet]
      while {1} {
        set loads [signal_loads $net]
        if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} break
        set next [[[lindex $loads 0] getInst] findITerm X]
        if {[$next getNet] eq "NULL"} break
        set net [$next getNet]
      }
    }
    clock_port {
      set bterm [$block findBTerm [lindex $words 1]]
      if {$bterm eq "NULL"} { fail "no port [lindex $words 1]" }
      set net [$bterm getNet]
    }
    named {
      set net [$block findNet [lindex $words 1]]
      if {$net eq "NULL"} { fail "no net [lindex $words 1] in the start database" }
      if {[driver_of $net] eq "NULL"} { fail "net [lindex $words 1] has no driver in the start database" }
    }
    default {
      fail "unknown source $words"
    }
  }
  dict set gaining [$net getName] 1
  return $net
}

# Connections of the new cells
set connections 0
foreach line $delta {
  if {[lindex $line 0] ne "connect"} continue
  set inst [dict get $new_cells [lindex $line 1]]
  set iterm [$inst findITerm [lindex $line 2]]
  if {$iterm eq "NULL"} { fail "no pin [lindex $line 2] on [lindex $line 1]" }
  $iterm connect [source_net [lrange $line 3 end]]
  incr connections
}

# Changed registers keep their cell and scan pins; only the named functional pins move
set losing [dict create]
set changed {}
foreach line $delta {
  switch [lindex $line 0] {
    reconnect {
      lassign $line - inst_name pin
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} { fail "changed register $inst_name is not in the start database" }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} { fail "no pin $pin on $inst_name" }
      set old [$iterm getNet]
      set new [source_net [lrange $line 3 end]]
      if {$old ne "NULL"} {
        dict set losing [$old getName] 1
        $iterm disconnect
      }
      $iterm connect $new
      lappend changed [list $inst_name $pin [expr {$old eq "NULL" ? "-" : [$old getName]}] [$new getName]]
    }
    reconnect_port {
      # The port buffer chain stays; its first buffer takes the new signal
      set bterm [$block findBTerm [lindex $line 1]]
      if {$bterm eq "NULL"} { fail "no port [lindex $line 1]" }
      set net [$bterm getNet]
      set iterm "NULL"
      while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
        set iterm [[$driver getInst] findITerm A]
        set net [$iterm getNet]
      }
      set new [source_net [lrange $line 2 end]]
      if {$iterm eq "NULL"} {
        dict set losing [$net getName] 1
        $bterm disconnect
        $bterm connect $new
      } else {
        dict set losing [[$iterm getNet] getName] 1
        $iterm disconnect
        $iterm connect $new
      }
      lappend changed [list [lindex $line 1] port - [$new getName]]
    }
  }
}

# Removed registers
set removed {}
foreach line $delta {
  if {[lindex $line 0] ne "remove"} continue
  set inst [$block findInst [lindex $line 1]]
  if {$inst eq "NULL"} { fail "removed register [lindex $line 1] is not in the start database" }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal]} { dict set losing [[$iterm getNet] getName] 1 }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [signal_loads [$iterm getNet]]]} {
      fail "removed register [$inst getName] still drives [[$iterm getNet] getName]"
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
}

# Dead logic, swept from the nets that lost a load. Flops, clock gates, macros, clock tree
# cells and physical cells stay; a tie cell goes only once it drives nothing.
proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isSequential]} { return 0 }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$net getSigType] eq "CLOCK"} { return 0 }
    if {[llength [$net getBTerms]] || [llength [signal_loads $net]]} { return 0 }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
  }
  return [expr {$outputs > 0}]
}

set work [dict keys $losing]
set swept {}
set diodes {}
set dead_nets {}
while {[llength $work]} {
  set next {}
  foreach net_name $work {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![sweepable $inst]} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL"} continue
      if {[$iterm isOutputSignal]} {
        foreach load [$pin_net getITerms] {
          if {[is_diode [$load getInst]]} {
            lappend diodes [[$load getInst] getName]
            odb::dbInst_destroy [$load getInst]
          }
        }
        lappend dead_nets [$pin_net getName]
      } elseif {[$iterm isInputSignal]} {
        lappend inputs [$pin_net getName]
      }
    }
    lappend swept [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    foreach name $inputs {
      dict set losing $name 1
      lappend next $name
    }
  }
  set work [lsort -unique $next]
}

# Nets left without pins
set removed_nets 0
foreach name [lsort -unique [concat [dict keys $losing] $dead_nets]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr removed_nets
  }
}

# Supplies of the new cells
global_connect

# Undriven inputs would mean a wrong delta
foreach name [dict keys $new_cells] {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[$iterm getNet] eq "NULL"} { fail "$name/[[$iterm getMTerm] getName] is unconnected" }
    if {[driver_of [$iterm getNet]] eq "NULL" && [llength [[$iterm getNet] getBTerms]] == 0} {
      fail "$name/[[$iterm getMTerm] getName] is on undriven net [[$iterm getNet] getName]"
    }
  }
}

# Lists
proc write_list {path header lines} {
  set channel [open $path w]
  puts $channel "# Generated by flow/eco_netlist.tcl: $header"
  foreach line $lines { puts $channel $line }
  close $channel
}

set flops {}
set gates {}
dict for {name inst} $new_cells {
  set master [$inst getMaster]
  if {[$master isSequential]} {
    lappend flops "$name [$master getName] CLK [[[$inst findITerm CLK] getNet] getName]"
  } else {
    lappend gates "$name [$master getName]"
  }
}
write_list $out/new_flops.txt "new flops, unplaced plain flops of the patched netlist on the clock's root net; the physical ECO swaps them to scan flops, moves them to clock leaves and stitches them" $flops
write_list $out/new_gates.txt "new gates and tie cells, unplaced" $gates
write_list $out/swept_cells.txt "cells swept as dead logic, then antenna diodes removed with their nets" [concat $swept [lmap name $diodes {list $name sg13g2_antennanp}]]
write_list $out/changed_registers.txt "register pin, old net, new net" $changed
write_list $out/removed_registers.txt "registers removed" $removed
set net_lines {}
foreach name [dict keys $new_nets] { lappend net_lines "new $name" }
foreach name [lsort [dict keys $gaining]] {
  if {![dict exists $new_nets $name]} { lappend net_lines "gains a load $name" }
}
foreach name [lsort [dict keys $losing]] {
  if {[$block findNet $name] ne "NULL" && ![dict exists $gaining $name]} { lappend net_lines "loses a load $name" }
}
write_list $out/nets.txt "nets of the edit" $net_lines

puts [format "ECO netlist: %d new flops, %d new gates, %d connections, %d pins reconnected, %d registers removed" \
  [llength $flops] [llength $gates] $connections [llength $changed] [llength $removed]]
puts [format "ECO sweep: %d cells and %d antenna diodes removed, %d nets removed" [llength $swept] [llength $diodes] $removed_nets]

write_db $out/netlist.odb
write_verilog $out/netlist.v
