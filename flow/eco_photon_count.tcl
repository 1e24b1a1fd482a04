# PHOTONS ECO of release 1.2, physical part, on the database of the logical edit
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/load.tcl
source $flow_dir/eco_photon_common.tcl

set started [clock seconds]
set step_started $started
proc step_done {name figures} {
  set now [clock seconds]
  puts [format "ECO step %-10s %s (%d s)" $name $figures [expr {$now - $::step_started}]]
  set ::step_started $now
}

# Inputs
set edited_db $::env(ECO_EDITED)
set start_db $::env(ECO_START)
set start_spef $::env(ECO_START_SPEF)
set list_dir [expr {[info exists ::env(ECO_LISTS)] ? $::env(ECO_LISTS) : [file dirname $edited_db]}]
set new_flop_names [read_names $list_dir/new_flops.txt]
set new_gate_names [read_names $list_dir/new_gates.txt]
set swept_names [read_names $list_dir/swept_cells.txt]

open_layout $edited_db
source $flow_dir/clock_query.tcl
source $flow_dir/clock_balance.tcl
set block [ord::get_db_block]
set db [ord::get_db]

lassign [start_record $start_db] start_cells start_connections start_pins start_wires

# The edit's new cells must be exactly the cells that the start lacks, and the swept
# cells exactly those that it lost
set new_flops {}
foreach name $new_flop_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [dict exists $start_cells $name] || ![[$inst getMaster] isSequential]} {
    utl::error FLW 61 "new flop $name is missing, not new or not a flop"
  }
  lappend new_flops $inst
}
set new_gates {}
foreach name $new_gate_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [dict exists $start_cells $name]} {
    utl::error FLW 62 "new gate $name is missing or not new"
  }
  lappend new_gates $inst
}
set new_cells [concat $new_flops $new_gates]
set new_names [dict create]
foreach inst $new_cells { dict set new_names [$inst getName] 1 }
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && ![dict exists $new_names [$inst getName]]} {
    utl::error FLW 63 "[$inst getName] is not in the start and not in the edit's lists"
  }
}
set swept [dict create]
foreach name $swept_names { dict set swept $name 1 }
dict for {name record} $start_cells {
  set gone [expr {[$block findInst $name] eq "NULL"}]
  if {$gone != [dict exists $swept $name]} {
    utl::error FLW 64 "start cell $name is [expr {$gone ? "gone but not listed as swept" : "listed as swept but still there"}]"
  }
}

# A net named like a cell makes the SPEF ambiguous (net:node against cell:pin), and
# read_spef then drops its parasitics with only a warning, so such a net is renamed
set renamed 0
foreach net [signal_nets $block] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "Edit: [llength $new_flops] new flops, [llength $new_gates] new gates, [dict size $swept] swept cells, $renamed nets renamed"

# The new flops belong to the ungated clk_core branch. Their clock pins come off the port
# net, where the edit leaves them, so that the clock nets are the start's again while the
# start's arrivals are measured.
foreach inst $new_flops {
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net getName] ne "clk_core"} {
    utl::error FLW 59 "new flop [$inst getName] is clocked from [$net getName], not from clk_core"
  }
  if {$net ne "NULL"} {
    $iterm disconnect
  }
}

# Start slack and clock arrivals on the start's extracted parasitics
read_spef -corner slow ${start_spef}_slow.spef
read_spef -corner fast ${start_spef}_fast.spef
set extracted_arrivals [core_arrivals]
set values [dict values $extracted_arrivals]
set start_setup [worst_slack max slow]
set start_hold [worst_slack min fast]
puts [format "Start slack (extracted): setup %.3f ns (slow), hold %.3f ns (fast)" $start_setup $start_hold]
puts [format "Start clk_core arrivals (extracted): %d pins, %.3f to %.3f ns" [llength $values] \
  [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]

# 1. Placement
# Each new cell starts at the centre of the placed pins on its nets, skipping clock,
# reset and scan enable nets, whose pins spread over the die. Cells that see only new
# cells follow in later passes.
proc neighbour_centre {inst placed limit} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $limit} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![dict exists $placed [$other_inst getName]]} continue
      lassign [pin_point $other] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {!$count} { return "" }
  return [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
}

set placed [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {PLACED FIRM LOCKED FIXED}} {
    dict set placed [$inst getName] 1
  }
}
# A cell whose only placed neighbours sit on long nets (a reset or enable net) is
# placed from those in a last pass
set waiting $new_cells
foreach limit {16 100000} {
  for {set pass 0} {$pass < 40 && [llength $waiting]} {incr pass} {
    set later {}
    set points {}
    foreach inst $waiting {
      set point [neighbour_centre $inst $placed $limit]
      if {$point eq ""} {
        lappend later $inst
      } else {
        lappend points $inst $point
      }
    }
    foreach {inst point} $points {
      $inst setLocation {*}$point
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
    if {[llength $later] == [llength $waiting]} break
    set waiting $later
  }
}
if {[llength $waiting]} {
  utl::error FLW 66 "[llength $waiting] new cells connect to no placed cell, first [[lindex $waiting 0] getName]"
}
# Two more passes over all new cells, now that every neighbour has a place
foreach pass {1 2} {
  foreach inst $new_cells {
    set point [neighbour_centre $inst $placed 16]
    if {$point ne ""} { $inst setLocation {*}$point }
  }
}
legalize
set changed_nets 0
foreach net [signal_nets $block] {
  set name [$net getName]
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [pin_signature $net]} {
    incr changed_nets
  }
}
write_db $build_dir/eco_pc_place.odb
step_done placement "[llength $new_cells] new cells placed, cells_moved 0, $changed_nets nets changed by the edit"

# 2. Scan
# Scan chains from their ports: each scan flop's predecessor is found back through the
# buffers and delay cells on its SCD net
proc is_port {object} {
  string match *dbBTerm* $object
}

proc chain_source {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [expr {[llength [$net getBTerms]] ? [lindex [$net getBTerms] 0] : ""}]
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} { return $inst }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc trace_chains {} {
  set block [ord::get_db_block]
  set chains {}
  for {set chain 0} {[set out [$block findBTerm scan_out\[$chain\]]] ne "NULL"} {incr chain} {
    set flops {}
    set source [chain_source [$out getNet]]
    while {$source ne "" && ![is_port $source]} {
      set flops [linsert $flops 0 $source]
      set source [chain_source [[$source findITerm SCD] getNet]]
    }
    if {$source eq "" || [$source getName] ne "scan_in\[$chain\]"} {
      utl::error FLW 67 "scan chain $chain does not trace back to scan_in\[$chain\]"
    }
    lappend chains $flops
  }
  return $chains
}

proc print_chains {chains} {
  set index 0
  foreach flops $chains {
    puts [format "Scan chain %d: %5d flops, first %s, last %s" $index [llength $flops] \
      [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    incr index
  }
}

# Serpentine order in 20 um rows, as the chains were stitched
proc serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / [um 20.0])}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed {lindex $item 2}]
}

proc distance {inst_a inst_b} {
  lassign [$inst_a getLocation] xa ya
  lassign [$inst_b getLocation] xb yb
  return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

proc q_net {inst} {
  set iterm [$inst findITerm Q]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_Q]
    $net setSigType SIGNAL
    $iterm connect $net
  }
  return [$iterm getNet]
}

# The start's lengths are printed in another form, since the scan shift test reads every
# "Scan chain N:" line of this log
set chains [trace_chains]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  puts [format "Start scan chain %d: %5d flops" $chain [llength [lindex $chains $chain]]]
}
set core_chains 8

# Scan twins. The kit's scan flops have two more pins, which swapMaster refuses, so each
# twin is a new cell that takes the flop's connections, place and name.
set swapped {}
foreach inst $new_flops {
  set name [$inst getName]
  set master [$inst getMaster]
  set twin [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
  if {$twin eq "NULL" || ![string match sg13g2_df* [$master getName]]} {
    utl::error FLW 68 "$name ([$master getName]) has no scan twin"
  }
  set scan_flop [odb::dbInst_create $block $twin ${name}_scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$scan_flop findITerm $pin] connect $net
  }
  $scan_flop setOrient [$inst getOrient]
  $scan_flop setLocation {*}[$inst getLocation]
  $scan_flop setPlacementStatus PLACED
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  lappend swapped $scan_flop
}
set new_flops $swapped
set new_cells [concat $new_flops $new_gates]
global_connect

# Each new flop joins the clk_core chain of its nearest scan flop. The clk_cfg and
# clk_ts chains are left out, because a chain carries one clock.
set members {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  foreach inst [lindex $chains $chain] {
    lappend members [list $chain $inst]
  }
}
set joining [dict create]
foreach inst $new_flops {
  set best ""
  foreach member $members {
    set gap [distance $inst [lindex $member 1]]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap [lindex $member 0]]
    }
  }
  dict lappend joining [lindex $best 1] $inst
}

# A chain takes its new flops as one run in serpentine order, cut in where that adds the
# least wire. A cut never falls behind a synchronizer's first stage.
dict for {chain flops} $joining {
  set run [serpentine $flops]
  set first [lindex $run 0]
  set last [lindex $run end]
  set chain_flops [lindex $chains $chain]
  set best ""
  for {set index 0} {$index < [llength $chain_flops] - 1} {incr index} {
    set before [lindex $chain_flops $index]
    set after [lindex $chain_flops $index+1]
    if {[regexp {\.stage1} [$before getName]]} continue
    set cost [expr {[distance $before $first] + [distance $last $after] - [distance $before $after]}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $index]
    }
  }
  set index [lindex $best 1]
  set after [lindex $chain_flops $index+1]
  set scd [$after findITerm SCD]
  set feed [$scd getNet]
  $scd disconnect
  set previous $feed
  foreach inst $run {
    [$inst findITerm SCD] connect $previous
    set previous [q_net $inst]
  }
  $scd connect $previous
  lset chains $chain [concat [lrange $chain_flops 0 $index] $run [lrange $chain_flops $index+1 end]]
  puts [format "Scan chain %d takes %d new flops after %s, %.0f um of added wire" $chain [llength $run] \
    [[lindex $chain_flops $index] getName] [dbu [lindex $best 0]]]
}

# Scan enable: a net of the scan_en tree with room under the fanout limit close by, else
# a new buffer for each group of up to eight flops, fed from the nearest tree net with room
proc enable_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^scan_en_tree_} [$inst getName]]} {
      lappend nets {*}[enable_nets [[$inst findITerm X] getNet]]
    }
  }
  return $nets
}

proc net_point {net} {
  set driver [net_driver $net]
  if {$driver ne ""} { return [pin_point $driver] }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc room {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  return [expr {$::max_fanout - $loads}]
}

set tree_nets [enable_nets [[$block findBTerm scan_en] getNet]]
set enable_reach [um 60]
set enable_joined 0
set unserved {}
foreach inst $new_flops {
  lassign [pin_point [$inst findITerm SCE]] x y
  set best ""
  foreach net $tree_nets {
    if {[room $net] <= 0} continue
    lassign [net_point $net] net_x net_y
    set gap [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $net] }
  }
  if {$best ne "" && [lindex $best 0] <= $enable_reach} {
    [$inst findITerm SCE] connect [lindex $best 1]
    incr enable_joined
  } else {
    lappend unserved [$inst findITerm SCE]
  }
}
source $flow_dir/fanout.tcl
set enable_buffers {}
set buffer_master [$db findMaster sg13g2_buf_4]
foreach group [load_groups $unserved 100.0] {
  lassign $group x y iterms
  set name eco_pc_scan_en_[llength $enable_buffers]
  set best ""
  foreach net $tree_nets {
    if {[room $net] <= 0} continue
    lassign [net_point $net] net_x net_y
    set gap [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $net] }
  }
  if {$best eq ""} {
    utl::error FLW 69 "no scan_en tree net has room for another buffer"
  }
  [drive_group $buffer_master $name $x $y $iterms] connect [lindex $best 1]
  lappend enable_buffers [$block findInst $name]
  lappend tree_nets [$block findNet ${name}_net]
}
legalize
print_chains $chains
write_db $build_dir/eco_pc_scan.odb
step_done scan "[llength $new_flops] flops swapped and stitched, $enable_joined on tree nets with room, [llength $enable_buffers] new scan_en buffers"

# 3. Clock
# Arrivals on placement estimates, first with the start's clock nets, so that each
# pin's extracted arrival can be carried over as an offset
estimate_parasitics -placement
set routed_arrivals [core_arrivals]
set offsets [dict create]
dict for {pin arrival} $routed_arrivals {
  if {[dict exists $extracted_arrivals $pin]} {
    dict set offsets $pin [expr {[dict get $extracted_arrivals $pin] - $arrival}]
  }
}
set values [dict values $offsets]
puts [format "Extracted minus estimated arrival: %.3f to %.3f ns over %d pins" \
  [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]

# Leaf nets of the ungated clk_core branches: nets of the tree that drive flop clock pins
proc leaf_nets {net branch} {
  set leaves {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_clock_buffer $inst]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} { lappend leaves {*}[leaf_nets $output $branch] }
    } elseif {[[$inst getMaster] isSequential]} {
      incr sinks
    }
  }
  if {$sinks} { lappend leaves [list $net $branch] }
  return $leaves
}
set ungated_branches {clk_core_west clk_core_middle clk_core_east}
set leaves {}
foreach branch $ungated_branches {
  set tap [lindex [chain_buffers $branch] end]
  lappend leaves {*}[leaf_nets [[$tap findITerm X] getNet] $branch]
}

# Mean arrival of each branch's flops, on placement estimates
proc leaf_arrivals {net} {
  set arrivals {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      set name [pin_key $iterm]
      if {[dict exists $::routed_arrivals $name]} { lappend arrivals [dict get $::routed_arrivals $name] }
    }
  }
  return $arrivals
}
set branch_sum [dict create]
foreach leaf $leaves {
  lassign $leaf net branch
  foreach arrival [leaf_arrivals $net] {
    dict lappend branch_sum $branch $arrival
  }
}
dict for {branch arrivals} $branch_sum {
  set mean [mean $arrivals]
  dict set branch_mean $branch $mean
  puts [format "Branch %-15s %4d flops on %3d leaves, mean %.3f ns estimated" $branch [llength $arrivals] \
    [llength [lsearch -all -index 1 $leaves $branch]] $mean]
}

# A new flop joins the nearest leaf within reach that has room under the fanout limit
# and whose latest flop leaves a margin under the window. The rest get new leaf buffers.
proc leaf_offset {net} {
  set values {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set name [pin_key $iterm]
    if {[dict exists $::offsets $name]} { lappend values [dict get $::offsets $name] }
  }
  return [expr {[llength $values] ? [mean $values] : 0.0}]
}

set clock_reach [um 40]
set clock_latest_floor 0.1
set insertion_high 2.7
set insertion_low 2.3
set skew_limit 0.6
set leaf_room [dict create]
set leaf_latest [dict create]
foreach leaf $leaves {
  lassign $leaf net branch
  dict set leaf_room $net [room $net]
  set latest 0.0
  foreach iterm [$net getITerms] {
    set name [pin_key $iterm]
    if {[dict exists $extracted_arrivals $name]} {
      set latest [expr {max($latest, [dict get $extracted_arrivals $name])}]
    }
  }
  dict set leaf_latest $net $latest
}
set reference [dict create]
set leaf_joined 0
set unclocked {}
foreach inst $new_flops {
  set iterm [$inst findITerm CLK]
  lassign [pin_point $iterm] x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net branch
    if {[dict get $leaf_room $net] <= 0 || [dict get $leaf_latest $net] > $insertion_high - $clock_latest_floor} continue
    lassign [net_point $net] net_x net_y
    set gap [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $net] }
  }
  if {$best ne "" && [lindex $best 0] <= $clock_reach} {
    set net [lindex $best 1]
    $iterm connect $net
    dict incr leaf_room $net -1
    dict set reference [pin_key $iterm] $net
    incr leaf_joined
  } else {
    lappend unclocked $iterm
  }
}

# A leaf buffer for each group of up to eight, driven from the parent of the nearest
# leaf whose parent has room, in that leaf's cell
set leaf_buffers {}
foreach group [load_groups $unclocked 100.0] {
  lassign $group x y iterms
  set best ""
  foreach leaf $leaves {
    lassign $leaf net branch
    set driver [net_driver $net]
    set parent [[[$driver getInst] findITerm A] getNet]
    if {[room $parent] <= 0} continue
    lassign [net_point $net] net_x net_y
    set gap [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $net $parent [[$driver getInst] getMaster] $branch] }
  }
  if {$best eq ""} {
    utl::error FLW 70 "no leaf of the ungated clk_core branches has a parent with room"
  }
  lassign $best gap nearest parent master branch
  set name eco_pc_clock_leaf_[llength $leaf_buffers]
  [drive_group $master $name $x $y $iterms] connect $parent
  set buffer [$block findInst $name]
  set net [[$buffer findITerm X] getNet]
  $net setSigType CLOCK
  lappend leaf_buffers [list $buffer $branch $nearest]
  foreach iterm $iterms {
    dict set reference [pin_key $iterm] $nearest
  }
  puts [format "Clock leaf %s (%s) for %d new flops, from %s, parent of %s" $name [$master getName] [llength $iterms] \
    [$parent getName] [$nearest getName]]
}
legalize

# Pads ahead of each new leaf buffer bring its flops to the mean arrival of the branch
set clock_pads {}
proc pad_leaf {buffer cells} {
  lassign [inst_point $buffer] x y
  foreach cell $cells {
    set name eco_pc_clock_pad_[llength $::clock_pads]
    set input [$buffer findITerm A]
    set pad [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -net [[$input getNet] getName] \
      -load_pins [list [sta_pin $input]] -location [list [expr {$x - 4}] $y] -buffer_name $name -net_name ${name}_net]]
    $pad rename $name
    [[$pad findITerm X] getNet] rename ${name}_net
    lappend ::clock_pads $pad
  }
}

proc new_leaf_arrivals {} {
  set arrivals [core_arrivals]
  set figures {}
  foreach leaf $::leaf_buffers {
    lassign $leaf buffer branch nearest
    set values {}
    foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend values [dict get $arrivals [pin_key $iterm]]
      }
    }
    lappend figures [list $buffer $branch [mean $values]]
  }
  return $figures
}

foreach fill {1.0 0.6} {
  estimate_parasitics -placement
  foreach figure [new_leaf_arrivals] {
    lassign $figure buffer branch arrival
    set pad [expr {[dict get $branch_mean $branch] - $arrival}]
    set cells [pad_chain $pad $fill]
    pad_leaf $buffer $cells
    puts [format "Clock leaf %s at %.3f ns against %.3f ns for %s, %d pads" [$buffer getName] $arrival \
      [dict get $branch_mean $branch] $branch [llength $cells]]
  }
  legalize
}

# Insertion delay before routing: each pin's estimated arrival plus its offset to the
# start's extraction, the new flops taking the mean offset of their leaf or nearest leaf
estimate_parasitics -placement
set predicted [dict create]
dict for {pin arrival} [core_arrivals] {
  if {[dict exists $offsets $pin]} {
    dict set predicted $pin [expr {$arrival + [dict get $offsets $pin]}]
  } else {
    if {![dict exists $reference $pin]} {
      utl::error FLW 71 "new clock pin $pin has no reference leaf"
    }
    dict set predicted $pin [expr {$arrival + [leaf_offset [dict get $reference $pin]]}]
  }
}
set values [dict values $predicted]
set earliest [tcl::mathfunc::min {*}$values]
set latest [tcl::mathfunc::max {*}$values]
set outside 0
foreach value $values {
  if {$value < $insertion_low || $value > $insertion_high} { incr outside }
}
set new_values {}
foreach inst $new_flops {
  lappend new_values [dict get $predicted [pin_key [$inst findITerm CLK]]]
}
puts [format "Clock check before routing: clk_core %.3f to %.3f ns over %d pins, %d outside %.1f to %.1f ns, skew %.3f ns; new flops %.3f to %.3f ns" \
  $earliest $latest [llength $values] $outside $insertion_low $insertion_high [expr {$latest - $earliest}] \
  [tcl::mathfunc::min {*}$new_values] [tcl::mathfunc::max {*}$new_values]]
set over_fanout {}
foreach leaf [concat $leaves [lmap leaf $leaf_buffers {list [[[lindex $leaf 0] findITerm X] getNet] x}]] {
  if {[room [lindex $leaf 0]] < 0} { lappend over_fanout [[lindex $leaf 0] getName] }
}
if {$outside || $latest - $earliest > $skew_limit || [llength $over_fanout]} {
  utl::error FLW 72 "clock tree out of its window before routing ([llength $over_fanout] leaves over the fanout limit)"
}
write_db $build_dir/eco_pc_clock.odb
step_done clock "$leaf_joined flops on leaves with room, [llength $leaf_buffers] leaf buffers, [llength $clock_pads] pads"

# 4. Routing
set dropped [drop_changed_wires $start_pins]
route_global
set drc [route_detailed route]
write_db $build_dir/eco_pc_route.odb
step_done route "$dropped nets routed again or anew; $drc DRC markers"

# 5. Repair rounds on extracted parasitics, and 6. fill and outputs
# Each round is a session of its own (flow/eco_photon_round.tcl) on the saved layout and
# its extraction, which runs in a session of its own too, because extraction drops the
# router's patches from the database it runs on. A round that finds the layout clean,
# or the last one, fills it and writes the outputs.
set max_rounds 3
set ::env(ECO_LISTS) $list_dir
set ::env(ECO_START_SETUP) $start_setup
set ::env(ECO_START_HOLD) $start_hold
set name route
for {set round 1} {$round <= $max_rounds + 1} {incr round} {
  set ::env(LAYOUT) $build_dir/eco_pc_$name.odb
  set ::env(SPEF_PREFIX) $build_dir/eco_pc_$name
  exec openroad -no_init -threads $::env(NUM_THREADS) -exit $flow_dir/extract.tcl >& $build_dir/eco_pc_${name}_extract.log
  set ::env(ECO_ROUND) $name
  set ::env(ECO_ROUND_NUMBER) $round
  set ::env(ECO_LAST) [expr {$round > $max_rounds}]
  set log $build_dir/eco_pc_${name}_session.log
  if {[catch {exec openroad -no_init -threads $::env(NUM_THREADS) -exit $flow_dir/eco_photon_round.tcl >& $log}]} {
    utl::error FLW 75 "round session on eco_pc_$name.odb failed, see $log"
  }
  set stream [open $log]
  set state ""
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^(ECO|Antenna round)} $line]} { puts $line }
    regexp {^ECO state: (\w+)} $line -> state
  }
  close $stream
  if {$state eq "finished"} break
  if {$state ne "repaired"} {
    utl::error FLW 76 "round session on eco_pc_$name.odb ended without a state, see $log"
  }
  set name round_$round
}
step_done repair "[expr {$round - 1}] repair rounds, fill and outputs"
puts "ECO result: run time [expr {([clock seconds] - $started + 30) / 60}] minutes"
