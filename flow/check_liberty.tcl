# Liberty model against flat timing of the routed block at its ports, in one mode at one corner:
# STAGE=flat and then STAGE=model
source [file join [file dirname [info script]] views_corner.tcl]

set mode $::env(MODE)
set check_dir $::env(CHECK_DIR)
set flat_slacks $check_dir/flat_${mode}_$corner.tsv
set wrapper_netlist $check_dir/wrapper.v
set wrapper_sdc $check_dir/wrapper_${mode}_$corner.sdc

# The model holds one value a check, measured with the edge of the sg13g2_buf_4 driver at
# the port, and moves each early clock to output table by one offset. That leaves a few ps
# (6 ps at most on run r07). A tolerance of 20 ps stays well inside the 50 ps hold
# uncertainty.
set tolerance 0.020

# Worst setup and hold slack of every port with a budget, in ns; "none" where no path is
# timed. A port is bounded when its every path ends under a set_max_delay.
proc port_slacks {ports} {
  set rows {}
  dict for {name clock} $ports {
    set port [get_ports $name]
    set direction [get_property $port direction]
    set through [expr {$direction eq "input" ? "-from" : "-to"}]
    set row [list $name $direction $clock]
    set ends 0
    set bounded 0
    foreach side {max min} {
      set worst none
      foreach end [find_timing_paths $through $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [expr {[$end slack] * 1e9}]
        if {$worst eq "none" || $slack < $worst} {
          set worst $slack
        }
        incr ends
        incr bounded [$end is_path_delay]
      }
      lappend row $worst
    }
    lappend row [expr {$ends > 0 && $bounded == $ends}]
    lappend rows $row
  }
  return $rows
}

# Ports and their clocks, from the input and output delays of an SDC written by write_sdc
proc budget_ports {sdc_file} {
  set ports {}
  foreach line [split [read_joined $sdc_file] "\n"] {
    if {[regexp {^set_(input|output)_delay \S+ -clock \[get_clocks \{(\S+)\}\].* \[get_ports \{([^\}]+)\}\]$} $line -> kind clock port]} {
      dict set ports $port $clock
    }
  }
  return $ports
}

proc read_joined {file} {
  set stream [open $file]
  set text [string map [list "\\\n" " "] [read $stream]]
  close $stream
  return $text
}

if {$::env(STAGE) eq "flat"} {
  read_db $::env(LAYOUT)
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_mode_constraints $mode
  set flat_sdc $check_dir/flat_${mode}_$corner.sdc
  write_sdc -no_timestamp -digits 4 $flat_sdc

  # Wrapper netlist, one instance of the block with every signal port brought out
  set block [ord::get_db_block]
  set buses {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set direction [string tolower [$bterm getIoType]]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
      dict lappend buses [list $base $direction] $bit
    } else {
      dict set buses [list $name $direction] {}
    }
  }
  set declarations {}
  set connections {}
  dict for {key bits} $buses {
    lassign $key name direction
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    lappend declarations "  $direction $range$name;"
    lappend connections "    .$name\($name\)"
  }
  set stream [open $wrapper_netlist w]
  puts $stream "module ${design_name}_wrapper ([join [lmap key [dict keys $buses] {lindex $key 0}] {, }]);"
  puts $stream [join $declarations "\n"]
  puts $stream "  $design_name u_block (\n[join $connections ",\n"]);"
  puts $stream "endmodule"
  close $stream

  # Wrapper constraints: the clocks, drivers, loads, derates and case analysis as read, and
  # each budget that counts from a reference pin moved to the clock edge by that pin's
  # early or late arrival. Exceptions name inner pins and are left out.
  sta::worst_slack_cmd max
  set reference {}
  set kept {}
  set left_out 0
  foreach line [split [read_joined $flat_sdc] "\n"] {
    set command [lindex [split $line] 0]
    if {$command in {create_clock set_clock_uncertainty set_propagated_clock set_driving_cell set_load set_case_analysis set_timing_derate set_max_fanout}} {
      lappend kept $line
    } elseif {[regexp {^set_(input|output)_delay (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line -> kind value before pin after]} {
      set side [expr {[string match "* -max*" " $before"] ? "max" : [string match "* -min*" " $before"] ? "min" : ""}]
      regexp {\-clock \[get_clocks \{(\S+)\}\]} $before -> clock
      if {$side eq ""} {
        utl::error FLW 103 "a budget against $pin names neither -min nor -max: $line"
      }
      if {![dict exists $reference $pin $side]} {
        set vertex [lindex [[get_pins $pin] vertices] 0]
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {[regexp "^\\S+ \\S+ \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
            dict set reference $pin $side [expr {[$path arrival] * 1e9}]
          }
        }
        $paths finish
        if {![dict exists $reference $pin $side]} {
          utl::error FLW 104 "no $clock arrival at the reference pin $pin"
        }
      }
      set arrival [dict get $reference $pin $side]
      set moved [expr {$kind eq "input" ? $value + $arrival : $value - $arrival}]
      lappend kept [format "set_%s_delay %.4f %s %s" $kind $moved $before $after]
    } elseif {[regexp {^set_(input|output)_delay } $line]} {
      lappend kept $line
    } elseif {$command in {set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing}} {
      incr left_out
    }
  }
  set stream [open $wrapper_sdc w]
  puts $stream [join $kept "\n"]
  close $stream
  dict for {pin sides} $reference {
    puts [format "Reference pin %s: early %.3f ns, late %.3f ns" $pin [dict get $sides min] [dict get $sides max]]
  }
  puts "Wrapper constraints: [llength $kept] commands kept, $left_out exceptions on inner pins left out"

  set stream [open $flat_slacks w]
  foreach row [port_slacks [budget_ports $flat_sdc]] {
    puts $stream [join $row "\t"]
  }
  close $stream
  puts "Flat timing in $mode mode at $cell_corner: [llength [budget_ports $flat_sdc]] ports written to $flat_slacks"
  exit
}

# Model stage, with the block read from its abstract and its model as a top would
read_lef $::env(ABSTRACT)
read_liberty -max $::env(MODEL)
read_liberty -min $::env(MODEL_MIN)
read_verilog $wrapper_netlist
link_design ${design_name}_wrapper
read_sdc $wrapper_sdc
set model_rows [port_slacks [budget_ports $wrapper_sdc]]
set stream [open $check_dir/model_[file rootname [file tail $::env(MODEL)]].tsv w]
foreach row $model_rows {
  puts $stream [join $row "\t"]
}
close $stream

set flat {}
set stream [open $flat_slacks]
foreach line [split [string trim [read $stream]] "\n"] {
  set row [split $line "\t"]
  dict set flat [lindex $row 0] $row
}
close $stream

set failures 0
set groups {}
set bounded {}
set compared 0
set largest {0 {}}
set model {}
foreach row $model_rows {
  dict set model [lindex $row 0] $row
}
dict for {name row} $flat {
  lassign $row name direction clock flat_setup flat_hold flat_bounded
  if {$flat_bounded} {
    lappend bounded $name
    continue
  }
  if {![dict exists $model $name]} {
    puts "FAIL  $name: timed flat, but the wrapper has no budget on it"
    incr failures
    continue
  }
  lassign [dict get $model $name] - - - model_setup model_hold
  foreach check {setup hold} flat_slack [list $flat_setup $flat_hold] model_slack [list $model_setup $model_hold] {
    if {($flat_slack eq "none") != ($model_slack eq "none")} {
      if {$model_slack eq "none"} {
        puts [format "FAIL  %s %s: %.3f ns flat, but no path is timed through the model" $name $check $flat_slack]
      } else {
        puts [format "FAIL  %s %s: %.3f ns through the model, but no path is timed flat" $name $check $model_slack]
      }
      incr failures
      continue
    }
    if {$flat_slack eq "none"} continue

    # Each port on its own, so that a port behind the worst of its group is held too
    set difference [expr {$model_slack - $flat_slack}]
    if {abs($difference) > $tolerance} {
      puts [format "FAIL  %s %s: %.3f ns flat, %.3f ns through the model" $name $check $flat_slack $model_slack]
      incr failures
    }
    if {abs($difference) >= abs([lindex $largest 0])} {
      set largest [list $difference "$name $check"]
    }
    incr compared

    set group "$clock ${direction}s $check"
    foreach {kind slack} [list flat $flat_slack model $model_slack] {
      if {![dict exists $groups $group $kind] || $slack < [lindex [dict get $groups $group $kind] 0]} {
        dict set groups $group $kind [list $slack $name]
      }
    }
  }
}
dict for {name row} $model {
  if {![dict exists $flat $name]} {
    puts "FAIL  $name: budgeted in the wrapper, but not timed flat"
    incr failures
  }
}

puts [format "Liberty check in %s mode at %s: worst slack per port group, flat block and model (tolerance %.0f ps)" $mode $cell_corner [expr {$tolerance * 1000}]]
puts [format "      %-26s %-28s %-28s %s" group "flat, ns" "model, ns" difference]
foreach group [lsort [dict keys $groups]] {
  lassign [dict get $groups $group flat] flat_slack flat_port
  lassign [dict get $groups $group model] model_slack model_port
  set difference [expr {$model_slack - $flat_slack}]
  set passed [expr {abs($difference) <= $tolerance}]
  if {!$passed} {
    incr failures
  }
  puts [format "%s  %-26s %-28s %-28s %+.3f" [expr {$passed ? "PASS" : "FAIL"}] $group \
    [format "%.3f (%s)" $flat_slack $flat_port] [format "%.3f (%s)" $model_slack $model_port] $difference]
}
puts [format "Liberty check per port: %d slacks compared, largest difference %+.3f ns (%s)" $compared {*}$largest]
if {[llength $bounded]} {
  puts "Not compared: [join [lsort $bounded] {, }], whose every path ends under a set_max_delay to an inner pin"
}
if {![dict size $groups]} {
  puts "FAIL  no port group was timed"
  incr failures
}
if {$failures} {
  puts "Liberty check: $failures failed"
  exit 1
}
puts "Liberty check: all passed"
