# Metal fill in a copy of the final layout, and its wire capacitance against the unfilled layout's
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/load.tcl
source $flow_dir/extraction.tcl

set failures 0
proc result {passed name detail} {
  puts [format "%s  %-26s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} { incr ::failures }
}

read_db $::env(LAYOUT)
set block [ord::get_db_block]

density_fill -rules $::env(FILL_RULES)

# Fill by layer
set fill_layers $::env(FILL_LAYERS)
set shapes {}
foreach fill [$block getFills] {
  dict incr shapes [[$fill getTechLayer] getName]
}
foreach layer $fill_layers {
  set count [expr {[dict exists $shapes $layer] ? [dict get $shapes $layer] : 0}]
  result [expr {$count > 0}] "fill $layer" "$count shapes"
}
foreach layer [dict keys $shapes] {
  if {$layer ni $fill_layers} {
    result 0 "fill $layer" "[dict get $shapes $layer] shapes on a layer that is not ours"
  }
}

# OpenRCX reads no fill objects, so every fill shape moves into a special wire of a
# grounded net of its own, which the extraction sees as it sees the supply straps. The
# chip's fill floats, and floating fill adds less capacitance than grounded fill, so
# the capacitance read here is an upper bound.
set fill_net [odb::dbNet_create $block fill_ground]
$fill_net setSigType GROUND
$fill_net setSpecial
set fill_wire [odb::dbSWire_create $fill_net ROUTED]
set fill_count 0
foreach fill [$block getFills] {
  set box [$fill getRect]
  odb::dbSBox_create $fill_wire [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] FILLWIRE
  odb::dbFill_destroy $fill
  incr fill_count
}
write_def $::env(FILLED_DEF)
write_db $::env(FILLED_LAYOUT)

# Nothing is written after the extraction, because it drops the router's patches
set filled_prefix $::env(FILLED_SPEF_PREFIX)
write_corner_spefs $filled_prefix

# Sum of the nets' total capacitance in a SPEF, in pF
proc spef_capacitance {path} {
  if {[catch {open $path} stream]} {
    result 0 "read [file tail $path]" $stream
    return 0.0
  }
  set unit ""
  set total 0.0
  set nets 0
  while {[gets $stream line] >= 0} {
    regexp {^\*C_UNIT (\S+) PF} $line -> unit
    if {[regexp {^\*D_NET \S+ (\S+)} $line -> capacitance]} {
      set total [expr {$total + $capacitance}]
      incr nets
    }
  }
  close $stream
  if {$unit eq "" || !$nets} {
    result 0 "read [file tail $path]" "no capacitance unit or no nets"
    return 0.0
  }
  return [expr {$total * $unit}]
}

# Wire capacitance with and without fill
set unfilled_prefix $::env(UNFILLED_SPEF_PREFIX)
foreach corner [dict keys $rc_corners] {
  set unfilled [spef_capacitance ${unfilled_prefix}_$corner.spef]
  set filled [spef_capacitance ${filled_prefix}_$corner.spef]
  set rise [expr {$unfilled > 0 ? 100.0 * ($filled - $unfilled) / $unfilled : 0.0}]
  result [expr {$unfilled > 0 && $filled > $unfilled}] "wire capacitance $corner" \
    [format "unfilled %.3f pF, filled %.3f pF, %+.2f%%" $unfilled $filled $rise]
}

if {$failures} {
  puts "Fill: $failures failed"
  exit 1
}
puts "Fill: $fill_count shapes, wire capacitance rises at every corner"
