# Clock trunk figures of a routed block at one corner, for chip integration
source [file join [file dirname [info script]] settings.tcl]

set corner $::env(CORNER)
# The kit's SRAM views have no fast corner at -40 C, so the fast corner takes the -55 C view
set sram_corners {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C fast_1p32V_m40C fast_1p32V_m55C}
if {![dict exists $sram_corners $corner]} {
  utl::error FLW 60 "unknown corner $corner, expected one of [dict keys $sram_corners]"
}
set sram_corner [dict get $sram_corners $corner]

# Views of this corner only
set_thread_count $::env(NUM_THREADS)
read_lef $tech_lef
read_lef $cell_lef
read_lef $kit_dir/sg13g2_sram/lef/$sram_2p.lef
read_lef $kit_dir/sg13g2_sram/lef/$sram_1p.lef
define_corners $corner
read_liberty -corner $corner $cell_lib_dir/sg13g2_stdcell_$corner.lib
read_liberty -corner $corner $kit_dir/sg13g2_sram/lib/${sram_2p}_$sram_corner.lib
read_liberty -corner $corner $kit_dir/sg13g2_sram/lib/${sram_1p}_$sram_corner.lib
read_db $::env(LAYOUT)

# Functional mode with propagated clocks. A name that matches nothing is only a
# warning in OpenSTA, so the messages are captured and such a line stops the run.
# The figures count from the clock port, as the Liberty views' clock tree paths do, so
# the SDC's port driver and load are left out and each port gets the edge of that
# driver from flow/views_ports.tcl. The driver's own delay would otherwise add about
# 50 ps to every clk_core figure at the slow corner.
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
set skipped {set_driving_cell set_load}
foreach command $skipped {
  rename $command ::figures_kept_$command
  proc ::$command {args} {}
}
utl::teeStringBegin
set failed [catch {read_sdc $sdc_file} message]
set log [utl::teeStringEnd]
foreach command $skipped {
  rename ::$command {}
  rename ::figures_kept_$command ::$command
}
if {$failed} {
  utl::error FLW 61 "SDC: $message"
}
if {[regexp -line {^.*(not found|matches nothing|no match).*$} $log line]} {
  utl::error FLW 62 "SDC names an object that does not exist: $line"
}
source $::env(PORT_SLEWS)

# Nominal delays, because write_timing_model sets the derates aside for the views
set_timing_derate -early 1.0
set_timing_derate -late 1.0

read_spef -corner $corner $::env(SPEF)

# Every driver with a load must have parasitics. Unloaded drivers (unread inputs, the
# tree builder's dummy loads, unused SRAM outputs) have none in any extraction.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set log [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $log]} {
  utl::error FLW 63 "no annotation summary after reading $::env(SPEF)"
}
set block [ord::get_db_block]
set bare {}
foreach line [split $log "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  if {[regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
  } else {
    set net [[$block findBTerm $name] getNet]
  }
  if {$net eq "NULL"} continue
  set loads [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]
  incr loads [llength [lmap bterm [$net getBTerms] { expr {[$bterm getIoType] eq "OUTPUT" ? 1 : [continue]} }]]
  if {$loads} {
    lappend bare $name
  }
}
if {[llength $bare]} {
  utl::error FLW 64 "[llength $bare] loaded drivers have no parasitics in $::env(SPEF), first [lrange $bare 0 4]"
}

source $flow_dir/clock_query.tcl
source $flow_dir/clock_balance.tcl
source $flow_dir/spare_lib.tcl
sta::worst_slack_cmd max

# Rising-edge clock arrival in ns, midway between the early and late analyses, per clock
proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
        dict lappend times $clock [expr {[$path arrival] * 1e9}]
      }
    }
    $paths finish
  }
  return [dict map {clock values} $times {
    expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}
  }]
}

proc arrival_of {pin clock} {
  set arrival [clock_arrival $pin]
  if {![dict exists $arrival $clock]} {
    utl::error FLW 65 "no $clock arrival at [get_full_name $pin]"
  }
  return [dict get $arrival $clock]
}

proc spread {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [llength $values] [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

set out [open $::env(FIGURES) w]
puts $out [list corner $corner]
puts $out [list layout [file normalize $::env(LAYOUT)]]
puts $out [list parasitics [file normalize $::env(SPEF)]]

# Sinks by clock, flops and SRAM clock pins apart. Spare flops are on no clock, so
# they are left out of the sinks and the gated share, each once it is found a true spare.
set sinks {}
set spare_flops 0
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[spare_named $inst]} {
    set fault [spare_fault $inst]
    if {$fault ne ""} {
      utl::error FLW 71 "a cell named as a spare is not one: $fault"
    }
    incr spare_flops
    continue
  }
  set kind [expr {[[$inst getMaster] isBlock] ? "srams" : "flops"}]
  dict for {clock arrival} [clock_arrival $pin] {
    dict lappend sinks $clock $kind [list [get_full_name $pin] $arrival]
  }
}

# Insertion delay and skew
foreach clock {clk_core clk_cfg clk_ts} {
  if {![dict exists $sinks $clock]} {
    utl::error FLW 66 "$clock reaches no flop or SRAM clock pin"
  }
  set all {}
  foreach kind {flops srams} {
    set times {}
    foreach {sink_kind sink} [dict get $sinks $clock] {
      if {$sink_kind eq $kind} {
        lappend times [lindex $sink 1]
      }
    }
    if {$kind eq "flops" && ![llength $times]} {
      utl::error FLW 67 "$clock reaches no flop"
    }
    if {[llength $times]} {
      lassign [spread $times] count low mean high
      puts $out [format "insertion %s %s %d %.3f %.3f %.3f" $clock $kind $count $low $mean $high]
      lappend all {*}$times
    }
  }
  puts $out [format "skew %s %.3f" $clock [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
}

# Regional gates and their band
set gate_times {}
foreach gate $regional_gates {
  set pin [get_pins -quiet $gate.u_cell/CLK]
  if {![llength $pin]} {
    utl::error FLW 68 "no regional gate $gate"
  }
  set arrival [arrival_of $pin clk_core]
  lappend gate_times $arrival
  puts $out [format "gate %s %.3f" $gate $arrival]
}
lassign [spread $gate_times] count low mean high
puts $out [format "band %.3f %.3f %.3f" $low $high [expr {$high - $low}]]

# Ungated taps: arrival at the tap's input and the range of its sinks
set taps 0
foreach branch [branches] {
  lassign $branch name clock entry below
  if {$name in $regional_gates} continue
  set times {}
  foreach pin [leaf_pins $below] {
    lappend times [arrival_of $pin $clock]
  }
  if {![llength $times]} {
    utl::error FLW 69 "tap $name reaches no sink"
  }
  lassign [spread $times] count low mean high
  puts $out [format "tap %s %s %.3f %d %.3f %.3f" $name $clock [arrival_of [sta_pin $entry] $clock] $count $low $high]
  incr taps
}
if {$taps != 4} {
  utl::error FLW 70 "found $taps ungated taps, expected clk_core_west, clk_core_middle, clk_core_east and clk_cfg_tap"
}

# Gated share: clk_core flops below a regional gate's output
set gated_pins {}
foreach gate $regional_gates {
  foreach pin [leaf_pins [[[$block findInst $gate.u_cell] findITerm GCLK] getNet]] {
    dict set gated_pins [get_full_name $pin] 1
  }
}
set core_flops 0
set gated 0
foreach {kind sink} [dict get $sinks clk_core] {
  if {$kind ne "flops"} continue
  incr core_flops
  if {[dict exists $gated_pins [lindex $sink 0]]} {
    incr gated
  }
}
puts $out [format "gated %d %d %.1f" $gated $core_flops [expr {100.0 * $gated / $core_flops}]]
close $out

puts "Trunk figures at $corner in $::env(FIGURES), $spare_flops spare flops left out"
