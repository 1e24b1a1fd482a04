# Holds a built clock tree to the insertion delay, skew, gate band and gated share targets at the slow corner
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/load.tcl

read_db $::env(LAYOUT)
set ::clock_tree_built 1
read_constraints
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set block [ord::get_db_block]

# Parasitics: a given SPEF, else detailed wires, else global routes, else placement
set wired 0
set guided 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} { incr wired }
  if {[llength [$net getGuides]]} { incr guided }
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef -corner slow $::env(SPEF)
  set parasitics "extracted, read from $::env(SPEF)"
} elseif {$wired} {
  source $flow_dir/extraction.tcl
  write_corner_spefs $build_dir/check_clocks
  read_spef -corner slow $build_dir/check_clocks_slow.spef
  set parasitics "extracted from the detailed routing of $wired nets, slow corner at maximum RC"
} elseif {$guided} {
  # The router takes its routes back from the guides stored in the database
  global_route -start_incremental
  global_route -end_incremental
  estimate_parasitics -global_routing
  set parasitics "estimated from global routing"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement, the database has no routing"
}
puts "Parasitics: $parasitics"
puts "Corner: slow, rising edge, arrival midway between the early and late derates"

set failures 0
proc result {passed name detail} {
  puts [format "%s  %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} { incr ::failures }
}

source $flow_dir/clock_query.tcl

sta::worst_slack_cmd max

# Sinks: every flop and SRAM clock pin. Spare flops, whose clock pins are tied low, are
# left out of the sinks and the gated share, each once spare_fault finds it a true spare.
set sinks {}
set spare_flops 0
set false_spares {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[spare_named $inst]} {
    set fault [spare_fault $inst]
    if {$fault eq ""} {
      incr spare_flops
      continue
    }
    lappend false_spares $fault
  }
  set kind [expr {[string match RM_IHPSG13_* [[[$pin instance] cell] name]] ? "sram" : "flop"}]
  dict for {clock arrival} [slow_arrival $pin] {
    dict lappend sinks $clock [list $arrival [get_full_name $pin] $kind $inst]
  }
}
result [expr {![llength $false_spares]}] "spare flops" \
  "$spare_flops left out of the sinks and the gated share, [llength $false_spares] named as spares that are not [lrange $false_spares 0 2]"

# Insertion delay and skew per clock
set insertion_limits {clk_core {2.3 2.7} clk_cfg {2.3 2.7} clk_ts {0.0 2.7}}
set skew_limit 0.6
dict for {clock window} $insertion_limits {
  lassign $window low high
  if {![dict exists $sinks $clock]} {
    result 0 "insertion $clock" "no clock pin reached"
    continue
  }
  set sorted [lsort -real -index 0 [dict get $sinks $clock]]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set outside 0
  set flops 0
  set srams 0
  set sum 0.0
  foreach sink $sorted {
    lassign $sink arrival name kind
    if {$arrival < $low || $arrival > $high} { incr outside }
    if {$kind eq "sram"} { incr srams } else { incr flops }
    set sum [expr {$sum + $arrival}]
  }
  set range [expr {$low > 0 ? [format "%.1f to %.1f ns" $low $high] : [format "at most %.1f ns" $high]}]
  result [expr {!$outside}] "insertion $clock" [format "%.3f to %.3f ns, mean %.3f, %d of %d pins (%d flops, %d SRAM) outside %s" \
    $earliest $latest [expr {$sum / [llength $sorted]}] $outside [llength $sorted] $flops $srams $range]
  puts [format "      earliest %s, latest %s" $earliest_pin $latest_pin]
  set skew [expr {$latest - $earliest}]
  result [expr {$skew <= $skew_limit}] "skew $clock" [format "%.3f ns (at most %.1f)" $skew $skew_limit]
}

# Regional gates: clock pins within one band
set gates {u_cg_fold u_cg_hist0 u_cg_hist1 u_cg_corr u_cg_sf}
set band_limit 0.3
set gate_arrivals {}
foreach gate $gates {
  set pin [get_pins -quiet $gate.u_cell/CLK]
  if {![llength $pin] || ![dict exists [slow_arrival $pin] clk_core]} {
    result 0 "gate $gate" "no clk_core arrival at $gate.u_cell/CLK"
    continue
  }
  set arrival [dict get [slow_arrival $pin] clk_core]
  lappend gate_arrivals $arrival
  puts [format "      %-10s CLK %.3f ns" $gate $arrival]
}
if {[llength $gate_arrivals] == [llength $gates]} {
  set spread [expr {[tcl::mathfunc::max {*}$gate_arrivals] - [tcl::mathfunc::min {*}$gate_arrivals]}]
  result [expr {$spread <= $band_limit}] "gate band" [format "%.3f to %.3f ns, spread %.3f ns (at most %.1f)" \
    [tcl::mathfunc::min {*}$gate_arrivals] [tcl::mathfunc::max {*}$gate_arrivals] $spread $band_limit]
}

# Gated share: each clk_core flop's clock net is followed up through buffers, inverters, delay cells
# and local gates to a regional gate's output or to the port. A flop behind a local gate counts as
# gated only where a regional gate is above that gate too.
set sources {}
proc clock_origin {net} {
  if {[dict exists $::sources $net]} { return [dict get $::sources $net] }
  set origin "none"
  if {[llength [$net getBTerms]]} {
    set origin "port [[lindex [$net getBTerms] 0] getName]"
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^(u_cg_\w+)\.u_cell$} $name -> gate] && $gate in $::gates} {
      set origin "gate $gate"
    } elseif {$master eq "sg13g2_slgcp_1"} {
      set input [[$inst findITerm CLK] getNet]
      set above [expr {$input eq "NULL" ? "none" : [clock_origin $input]}]
      set origin [expr {[string match "gate *" $above] ? $above : "local gates on $above"}]
    } elseif {[regexp {^sg13g2_(buf_\d+|inv_\d+|dlygate4sd\d_1)$} $master]} {
      set input [[$inst findITerm A] getNet]
      set origin [expr {$input eq "NULL" ? "none" : [clock_origin $input]}]
    } else {
      set origin "cell $name"
    }
  }
  dict set ::sources $net $origin
  return $origin
}
set behind {}
set core_flops 0
set gated 0
foreach sink [dict get $sinks clk_core] {
  lassign $sink arrival name kind inst
  if {$kind ne "flop"} continue
  set origin [clock_origin [[$inst findITerm CLK] getNet]]
  dict incr behind $origin
  incr core_flops
  if {[string match "gate *" $origin]} { incr gated }
}
foreach origin [lsort [dict keys $behind]] {
  puts [format "      %-30s %5d flops" $origin [dict get $behind $origin]]
}
# Flops behind local gates alone are reported apart, since the share counts regional gates only
set local_alone 0
dict for {origin count} $behind {
  if {[string match "local gates on *" $origin]} {
    incr local_alone $count
  }
}
puts [format "      %d clk_core flops behind local gates alone, outside the gated share" $local_alone]
set share_limit 75.0
set share [expr {$core_flops ? 100.0 * $gated / $core_flops : 0.0}]
result [expr {$share >= $share_limit}] "gated share" [format "%.1f%%, %d of %d clk_core flops behind a regional gate (at least %.0f%%)" \
  $share $gated $core_flops $share_limit]

if {$failures} {
  puts "Clock check: $failures failed"
  exit 1
}
puts "Clock check: all passed"
