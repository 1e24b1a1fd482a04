# Constraints of one mode at one corner in plain SDC, for the top

source [file join [file dirname [info script]] views_corner.tcl]

read_db $::env(LAYOUT)
read_spef $::env(SPEF)
set ::clock_tree_built 1
set mode $::env(MODE)

# Recorded SDC calls
# Every call is kept with its objects by type and name, so that it can be written out
# again with numbers in place of reference pins and with patterns in place of queries.
# Each word is {flag -name}, {value text} or {objects {{type name} ...}}.
proc describe_word {word} {
  if {[string match -* $word] && ![string is double -strict $word]} {
    return [list flag $word]
  }
  if {[string is double -strict $word] || ![llength $word]} {
    return [list value $word]
  }
  set objects {}
  foreach item $word {
    if {![sta::is_object $item]} {
      return [list value $word]
    }
    lappend objects [list [sta::object_type $item] [get_full_name $item]]
  }
  return [list objects $objects]
}

set recorded_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_propagated_clock set_case_analysis set_driving_cell set_drive set_load set_input_transition
  set_max_fanout set_max_transition set_max_capacitance set_timing_derate set_input_delay
  set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path set_clock_groups
  set_disable_timing set_clock_sense set_sense
}
set recorded {}
foreach command $recorded_commands {
  rename ::$command ::recorded_$command
  # OpenSTA reads the command text of every frame as a list, so the body must stay one
  proc ::$command {args} "[list apply {{command arguments} {
    set words {}
    foreach word $arguments {
      lappend words [describe_word $word]
    }
    lappend ::recorded [list $command $words]
    uplevel 2 [linsert $arguments 0 ::recorded_$command]
  }} $command] \$args"
}

read_mode_constraints $mode

foreach command $recorded_commands {
  rename ::$command {}
  rename ::recorded_$command ::$command
}

# Object lists as SDC queries
proc object_names {objects} {
  set names {}
  foreach object $objects {
    lappend names [lindex $object 1]
  }
  return [lsort $names]
}

proc port_names {ports} {
  set names {}
  foreach port $ports {
    lappend names [get_full_name $port]
  }
  return [lsort $names]
}

# Bus bits collapse to name[*] where every bit of the bus is in the list
proc port_patterns {names} {
  set buses {}
  foreach name $names {
    if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
      dict lappend buses $bus $name
    } else {
      dict set buses $name {}
    }
  }
  set patterns {}
  dict for {bus bits} $buses {
    if {![llength $bits]} {
      lappend patterns $bus
    } elseif {[llength $bits] == [llength [get_ports $bus\[*\]]]} {
      lappend patterns "$bus\[*\]"
    } else {
      lappend patterns {*}[lsort -dictionary $bits]
    }
  }
  return $patterns
}

proc braced {names} {
  if {[llength $names] == 1 && ![regexp {[\[\]$ ]} [lindex $names 0]]} {
    return [lindex $names 0]
  }
  return "{[join $names]}"
}

# One or more queries that give exactly these objects
proc object_queries {objects} {
  set types [lsort -unique [lmap object $objects {lindex $object 0}]]
  set names [object_names $objects]
  if {[llength $types] != 1} {
    utl::error FLW 110 "an SDC argument mixes object types $types"
  }
  switch $types {
    Clock {
      if {$names eq [lsort [lmap clock [all_clocks] {get_name $clock}]]} {
        return {{[all_clocks]}}
      }
      return [list "\[get_clocks [braced $names]\]"]
    }
    Port {
      set inputs [port_names [all_inputs]]
      set outputs [port_names [all_outputs]]
      if {$names eq $inputs} {
        return {{[all_inputs]}}
      }
      if {$names eq $outputs} {
        return {{[all_outputs]}}
      }
      if {$names eq [lsort [concat $inputs $outputs]]} {
        return {{[all_inputs]} {[all_outputs]}}
      }
      return [list "\[get_ports [braced [port_patterns $names]]\]"]
    }
    Pin {
      return [list "\[get_pins [braced $names]\]"]
    }
    Instance {
      return [list "\[get_cells [braced $names]\]"]
    }
  }
  utl::error FLW 111 "no query for objects of type $types"
}

# The command, once for every query that its object list needs
proc command_lines {command words} {
  set lines [list $command]
  foreach word $words {
    lassign $word kind content
    set next {}
    foreach line $lines {
      switch $kind {
        flag {
          lappend next "$line $content"
        }
        value {
          if {$content eq [current_design]} {
            lappend next "$line \[current_design\]"
          } elseif {[llength $content] > 1} {
            lappend next "$line {$content}"
          } else {
            lappend next "$line $content"
          }
        }
        objects {
          foreach query [object_queries $content] {
            lappend next "$line $query"
          }
        }
      }
    }
    set lines $next
  }
  return $lines
}

proc comment {text} {
  set lines {}
  set line "#"
  foreach word $text {
    if {[string length "$line $word"] > 100} {
      lappend lines $line
      set line "#"
    }
    append line " $word"
  }
  lappend lines $line
  return [join $lines "\n"]
}

# Sort the recorded calls
set sections {
  clocks {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_propagated_clock set_clock_sense set_sense}
  mode {set_case_analysis set_disable_timing}
  electrical {set_driving_cell set_drive set_load set_input_transition set_max_fanout
    set_max_transition set_max_capacitance set_timing_derate}
  budgets {set_input_delay set_output_delay}
  exceptions {set_max_delay set_min_delay set_false_path set_multicycle_path set_clock_groups}
}
set calls [dict map {name commands} $sections { list }]
foreach call $recorded {
  lassign $call command words
  set section ""
  dict for {name commands} $sections {
    if {$command in $commands} {
      set section $name
    }
  }
  if {$section eq ""} {
    utl::error FLW 118 "the constraints call $command, which the hand-off does not write"
  }
  dict lappend calls $section $call
}

set sdc [open $::env(SDC_OUT) w]
puts $sdc "# Generated by flow/views_sdc.tcl from constraints/$design_name.sdc: mode $mode, $corner corner ($cell_corner)"
puts $sdc [comment "Numbers below belong to the final layout that these views were written from and to this\
  corner's extracted parasitics."]

# Clocks
puts $sdc "\n# Clocks"
foreach call [dict get $calls clocks] {
  puts $sdc [join [command_lines {*}$call] "\n"]
}

# Case analysis
# Each constant of the mode needs its reason, written again here for the top
set case_reasons {
  {scan_en 0} "Functional mode: scan shift is off, so the five clock gates follow their enables."
  {test_mode 0} "Functional mode: the reset synchronizers are in use."
  {scan_en 1} "Scan shift: every flop takes its scan input and the clock gates are held open."
  {test_mode 1} "Scan shift: the reset synchronizers are bypassed, so the tester controls every reset."
}
puts $sdc "\n# Mode"
foreach call [dict get $calls mode] {
  lassign $call command words
  set key [list [object_names [lindex $words end 1]] [lindex $words 0 1]]
  if {$command ne "set_case_analysis" || ![dict exists $case_reasons $key]} {
    utl::error FLW 112 "no reason for the $command on [lindex $key 0]"
  }
  puts $sdc [comment [dict get $case_reasons $key]]
  puts $sdc [join [command_lines {*}$call] "\n"]
}

# Drive, load and design rules
puts $sdc "\n# Port drive and load, fanout limit and derates"
puts $sdc [comment "The top replaces the driving cell and the load on every port with its own netlist and\
  parasitics. The fanout limit and the 5% derates stay, and the budgets below include the derates."]
foreach call [dict get $calls electrical] {
  puts $sdc [join [command_lines {*}$call] "\n"]
}

# Port budgets
# A budget against a reference pin becomes a number: the timer starts an input at the
# reference register's clock arrival (late for -max, early for -min) and requires an output
# by it, so the arrival is added to input budgets and taken from output budgets.
set interfaces {
  {rec_*} "East record port"
  {s_axi_*} "North AXI4-Lite port"
  {ph_*} "West photon port"
  {scan_in* scan_out*} "Scan ports, each against its chain's clock"
  {rst_*} "Resets. A zero input delay against each reset's own clock gives the first stage of its
    synchronizer a clocked start, which the bound under the exceptions then replaces."
}
set references {}
set budgets {}
foreach call [dict get $calls budgets] {
  lassign $call command words
  set options {}
  set values {}
  set ports {}
  set clock ""
  set reference ""
  set sides {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    lassign [lindex $words $index] kind content
    if {$kind eq "flag" && $content in {-clock -reference_pin}} {
      incr index
      lassign [lindex $words $index] argument_kind argument
      if {$argument_kind eq "objects"} {
        set argument [object_names $argument]
      }
      if {$content eq "-clock"} {
        set clock $argument
      } else {
        set reference $argument
      }
    } elseif {$kind eq "flag" && $content in {-max -min}} {
      set sides [list $content]
    } elseif {$kind eq "flag"} {
      lappend options $content
    } elseif {$kind eq "value"} {
      lappend values $content
    } else {
      set ports [object_names $content]
    }
  }
  if {[llength $values] != 1 || ![llength $ports] || $clock eq "" || [llength $options]} {
    utl::error FLW 113 "unexpected $command [lmap word $words {lindex $word 1}]"
  }
  set budget [lindex $values 0]
  # Both sides, and against a reference pin each with its own arrival
  if {![llength $sides]} {
    set sides [expr {$reference eq "" ? {{}} : {-max -min}}]
  }
  foreach side $sides {
    set delay $budget
    if {$reference ne ""} {
      set pin [get_pins $reference]
      set arrival [get_property $pin [expr {$side eq "-max" ? "arrival_max_rise" : "arrival_min_rise"}]]
      dict set references $clock [list $reference [get_property $pin arrival_min_rise] \
        [get_property $pin arrival_max_rise]]
      set delay [format %.4f [expr {$command eq "set_input_delay" ? $budget + $arrival : $budget - $arrival}]]
    }
    foreach port $ports {
      set interface ""
      foreach {patterns label} $interfaces {
        foreach pattern $patterns {
          if {[string match $pattern $port]} {
            set interface $label
          }
        }
      }
      if {$interface eq ""} {
        utl::error FLW 114 "port $port has a budget but belongs to no interface"
      }
      set key [list $command $clock $side $delay $budget [expr {$reference ne ""}]]
      set listed {}
      if {[dict exists $budgets $interface $key]} {
        set listed [dict get $budgets $interface $key]
      }
      dict set budgets $interface $key [linsert $listed end $port]
    }
  }
}

puts $sdc "\n# Port budgets"
puts $sdc [comment "Budgets count from the mean clock arrival at the registers of this layout. The\
  constraints name the register nearest that mean as the reference, and the timer takes its early arrival\
  for -min and its late arrival for -max, derates included. Each input budget below adds that arrival at\
  this corner and each output budget subtracts it (ns):"]
puts $sdc [format "#   %-9s %7s %7s %7s  %s" clock mean early late register]
dict for {clock reference} $references {
  lassign $reference pin early late
  puts $sdc [format "#   %-9s %7.4f %7.4f %7.4f  %s" $clock [mean_clock_arrival $clock] $early $late [lindex $pin 0]]
}
foreach {patterns label} $interfaces {
  if {![dict exists $budgets $label]} continue
  puts $sdc "\n[comment $label]"
  set summary {}
  dict for {key ports} [dict get $budgets $label] {
    lassign $key command clock side delay budget referenced
    set item [string trim "[expr {$command eq "set_input_delay" ? "in" : "out"}] [string range $side 1 end] $budget"]
    set basis [expr {$referenced ? "from the mean $clock arrival" : "against the $clock edge at the port"}]
    dict lappend summary $basis $item
  }
  dict for {basis items} $summary {
    puts $sdc [comment "Budgets $basis: [join $items {, }]"]
  }
  dict for {key ports} [dict get $budgets $label] {
    lassign $key command clock side delay
    set query "\[get_ports [braced [port_patterns [lsort $ports]]]\]"
    puts $sdc [join [list $command -clock $clock {*}$side $delay $query]]
  }
}

# Exceptions
# Each exception of the constraints is written with the patterns of the one entry below
# whose queries give exactly its -from and -to objects on this layout. An exception that
# no entry covers, or an entry of this mode that covers none, stops the session.
set crossings {
  {func} {[get_ports {rst_core_n rst_cfg_n rst_ts_n}]} {[get_pins {u_rst_*.stage1*/D}]}
  "The resets are asynchronous to every clock and enter each domain through a two-stage synchronizer,
    so the wire to its first stage is bounded to one clk_core period and has no hold check."

  {shift} {[get_ports {rst_core_n rst_cfg_n rst_ts_n}]}
  {[get_pins {u_rst_*.stage1*/D u_axi.core_down*/D *$_DFF_PN*/RESET_B *$_DFFE_PN*/RESET_B *.u_cg_*.u_cell/GATE}]}
  "The resets are asynchronous to every clock. In shift test_mode bypasses the synchronizers, so the
    reset ports reach every asynchronous reset pin (the flops that synthesis names $_DFF_PN* and
    $_DFFE_PN*), the core reset flag in u_axi and the enables of the local clock gates, which are
    forced high in reset. Each wire is bounded to one clk_core period and has no hold check."

  {func shift} {[all_registers -clock clk_ts]}
  {[get_pins {u_ph_fifo.u_sync_write_gray.stage1*/D u_ph_fifo.word_time*/D u_ph_fifo.word_epoch*/D}]}
  "clk_ts is asynchronous to clk_core and meets it only in the photon FIFO. The Gray write pointer
    crosses into a two-stage synchronizer, and a stored word is read by clk_core only once that pointer
    shows it written, so each crossing wire is bounded to one clk_core period and has no hold check."

  {func shift} {[all_registers -clock clk_core]} {[get_pins {u_ph_fifo.u_sync_read_gray.stage1*/D}]}
  "The Gray read pointer crosses back into the clk_ts synchronizer under the same bound."
}

proc query_objects {query} {
  set objects {}
  foreach object [subst -novariables -nobackslashes $query] {
    lappend objects [list [sta::object_type $object] [get_full_name $object]]
  }
  return [lsort $objects]
}

set covered {}
foreach call [dict get $calls exceptions] {
  lassign $call command words
  set from {}
  set to {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    lassign [lindex $words $index] kind content
    if {$kind eq "flag" && $content in {-from -to}} {
      incr index
      set [string range $content 1 end] [lsort [lindex $words $index 1]]
    } elseif {$kind eq "flag" && $content in {-through -rise_from -fall_from -rise_to -fall_to}} {
      utl::error FLW 115 "$command $content has no pattern entry"
    }
  }
  set found -1
  set index 0
  foreach {modes from_query to_query reason} $crossings {
    if {$mode in $modes && [query_objects $from_query] eq $from && [query_objects $to_query] eq $to} {
      set found $index
    }
    incr index
  }
  if {$found < 0} {
    utl::error FLW 116 "$command from [llength $from] and to [llength $to] objects (first\
      [lindex $to 0 1]) matches no pattern entry"
  }
  dict lappend covered $found $call
}

puts $sdc "\n# Exceptions"
set index 0
foreach {modes from_query to_query reason} $crossings {
  if {$mode in $modes} {
    if {![dict exists $covered $index]} {
      utl::error FLW 117 "the pattern entry to $to_query covers no exception of the constraints"
    }
    puts $sdc "\n[comment $reason]"
    foreach call [dict get $covered $index] {
      lassign $call command words
      set line $command
      for {set word 0} {$word < [llength $words]} {incr word} {
        lassign [lindex $words $word] kind content
        if {$kind eq "flag" && $content in {-from -to}} {
          incr word
          append line " $content [expr {$content eq "-from" ? $from_query : $to_query}]"
        } else {
          append line " $content"
        }
      }
      puts $sdc $line
    }
  }
  incr index
}
close $sdc

set lines [llength [split [string trim [read [set file [open $::env(SDC_OUT)]]]] "\n"]]
close $file
puts "SDC: $::env(SDC_OUT), $lines lines, mode $mode, corner $corner"
