# Scan chains stitched by placement: eight on clk_core, one on clk_cfg, one on clk_ts

set block [ord::get_db_block]

proc scan_net {bterm_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $bterm_name]
  if {$bterm eq "NULL"} {
    utl::error FLW 40 "no port $bterm_name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $bterm_name]
    $bterm connect $net
  }
  return $net
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $net setSigType SIGNAL
    $iterm connect $net
  }
  return $net
}

# Clock port behind a flop's clock pin, through its gates: a local gate, a regional
# gate above it and any buffer between them
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
  }
  utl::error FLW 41 "no clock port found behind [$inst getName]"
}

# Serpentine order in 20 um rows
proc serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / [ord::microns_to_dbu 20.0])}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed {lindex $item 2}]
}

# A synchronizer's first stage is followed by its own second stage, so that it
# feeds only that flop, and a chain never ends on it
proc second_stage {inst} {
  if {[regexp {^(.*)\.stage1(.*)$} [$inst getName] -> prefix suffix]} {
    return [[ord::get_db_block] findInst $prefix.stage2$suffix]
  }
  return "NULL"
}

proc pair_synchronizers {chain} {
  set block [ord::get_db_block]
  set ordered {}
  foreach inst $chain {
    lappend ordered $inst
    set partner [second_stage $inst]
    if {$partner ne "NULL"} {
      lappend ordered $partner
    }
  }
  # The last flop drives scan_out alone, so one that drives a port moves back
  set last [lindex $ordered end]
  set before [lindex $ordered end-1]
  set last_net [[$last findITerm Q] getNet]
  if {$last_net ne "NULL" && [llength [$last_net getBTerms]] && ![regexp {\.stage1} [$before getName]]} {
    set ordered [lreplace $ordered end-1 end $last $before]
  }
  if {[regexp {\.stage1} [[lindex $ordered end] getName]]} {
    utl::error FLW 42 "chain ends on a synchronizer's first stage"
  }
  return $ordered
}

# Spare flops stay off the chains until a fix uses one, and a cell named as a spare
# that is not one stops the stitching
set spare_flops 0
foreach inst [spare_cells $block] {
  if {[[$inst getMaster] isSequential]} {
    incr spare_flops
  }
}
puts "Scan: $spare_flops spare flops left off the chains"

# Scan flops by clock. A synchronizer's second stage is left out, because it joins
# whichever chain its first stage falls in.
set second_stages {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [second_stage $inst] ne "NULL"} {
    dict set second_stages [second_stage $inst] 1
  }
}
set by_clock [dict create clk_core {} clk_cfg {} clk_ts {}]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [dict exists $second_stages $inst] || [spare_named $inst]} continue
  set clock [clock_source $inst]
  if {![dict exists $by_clock $clock]} {
    utl::error FLW 43 "scan flop [$inst getName] on unknown clock $clock"
  }
  dict lappend by_clock $clock $inst
}

# clk_core flops in eight stripes from west to east
set core_flops {}
foreach inst [dict get $by_clock clk_core] {
  lappend core_flops [list [lindex [$inst getLocation] 0] $inst]
}
set core_flops [lmap item [lsort -integer -index 0 $core_flops] {lindex $item 1}]
set core_chains 8
set per_chain [expr {([llength $core_flops] + $core_chains - 1) / $core_chains}]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend chains [lrange $core_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
}
lappend chains [dict get $by_clock clk_cfg]
lappend chains [dict get $by_clock clk_ts]

# Stitch
set enable_net [scan_net scan_en]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [pair_synchronizers [serpentine [lindex $chains $chain]]]
  if {![llength $flops]} {
    utl::error FLW 44 "scan chain $chain is empty"
  }
  set previous [scan_net scan_in\[$chain\]]
  foreach inst $flops {
    [$inst findITerm SCE] connect $enable_net
    [$inst findITerm SCD] connect $previous
    set previous [pin_net $inst Q]
  }
  set out [$block findBTerm scan_out\[$chain\]]
  set tied [$out getNet]
  $out disconnect
  $out connect $previous
  # A net left with a port's name but without that port would alias the port in the
  # written netlist, shorting it to the tie, so it is renamed
  if {$tied ne "NULL" && [$tied getName] eq [$out getName]} {
    $tied rename scan_out_tie_$chain
  }
  if {$tied ne "NULL" && [llength [$tied getITerms]] == 1 && ![llength [$tied getBTerms]]} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied
  }
  puts [format "Scan chain %d: %5d flops, first %s, last %s" $chain [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
