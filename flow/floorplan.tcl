# Floorplan: outline, SRAM rows, keep-outs, pins and tracks
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/load.tcl

read_verilog $build_dir/synth.v
link_design $design_name
read_constraints
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# ABC's buffers go, since repair_design buffers the placed nets
remove_buffers

# Outline from the synthesized area
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set banks {}
set code ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] eq $sram_2p && [regexp {u_hist(\d)_b(\d)} [$inst getName] -> set_index bank_index]} {
      dict set banks $set_index $bank_index $inst
    } elseif {[$master getName] eq $sram_1p} {
      set code $inst
    } else {
      utl::error FLW 10 "unexpected macro [$inst getName] ([$master getName])"
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
    # Scan replacement follows the floorplan, so each flop is counted at its scan twin's size
    set twin [[ord::get_db] findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
    if {[string match sg13g2_df* [$master getName]] && $twin ne "NULL"} {
      set scan_area [expr {$scan_area + [dbu [$twin getWidth]] * [dbu [$twin getHeight]] - $area}]
    }
  }
}
if {[dict size $banks] != 2 || [dict size [dict get $banks 0]] != 4 || [dict size [dict get $banks 1]] != 4 || $code eq ""} {
  utl::error FLW 11 "expected eight histogram banks and one code memory"
}

foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set site_object [$lib findSite $site]
  }
}
set site_width [dbu [$site_object getWidth]]
set row_height [dbu [$site_object getHeight]]
set core_area [expr {(($cell_area + $scan_area) * $cell_growth + $macro_area) / $utilization}]
# Whole rows that fit in the area, so the outline never grows past the utilization target
set core_height [expr {floor(sqrt($core_area / $aspect_ratio) / $row_height) * $row_height}]
set core_width [expr {round($aspect_ratio * $core_height / $site_width) * $site_width}]
lassign $core_margin margin_x margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "Area: cells %.0f um2, scan allowance %.0f um2, macros %.0f um2, core %.1f x %.1f um" \
  $cell_area $scan_area $macro_area $core_width $core_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Tracks on the cells' grid for the signal layers; TopMetal1 keeps the kit's pitch
lassign $track_pitch track_x track_y
foreach layer $signal_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_x -y_offset 0 -y_pitch $track_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

# SRAM rows along the long edges, pins facing the middle band
set core [$block getCoreArea]
set core_lx [dbu [$core xMin]]
set core_ly [dbu [$core yMin]]
set core_ux [dbu [$core xMax]]
set core_uy [dbu [$core yMax]]
set centre_x [expr {($core_lx + $core_ux) / 2}]

proc place_sram {inst x y orientation} {
  set grid 0.005
  set x [expr {round($x / $grid) * $grid}]
  set y [expr {round($y / $grid) * $grid}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

set bank_width [dbu [[[dict get $banks 0 0] getMaster] getWidth]]
set bank_height [dbu [[[dict get $banks 0 0] getMaster] getHeight]]
set code_width [dbu [[$code getMaster] getWidth]]
set code_height [dbu [[$code getMaster] getHeight]]
set row_width [expr {4 * $bank_width + $channel_width + 2 * $macro_spacing}]
if {$row_width > $core_width} {
  utl::error FLW 12 [format "core %.1f um is narrower than the north row (%.1f um)" $core_width $row_width]
}

# North row, set 1, R0 (pins down), with the port and trunk channel at the centre
set north_y [expr {$core_uy - $bank_height}]
set channel_lx [expr {$centre_x - $channel_width / 2}]
set channel_ux [expr {$centre_x + $channel_width / 2}]
place_sram [dict get $banks 1 1] [expr {$channel_lx - $bank_width}] $north_y R0
place_sram [dict get $banks 1 0] [expr {$channel_lx - 2 * $bank_width - $macro_spacing}] $north_y R0
place_sram [dict get $banks 1 2] $channel_ux $north_y R0
place_sram [dict get $banks 1 3] [expr {$channel_ux + $bank_width + $macro_spacing}] $north_y R0

# South row, set 0, MX (pins up), with the code memory at the centre if the row fits
set south_y $core_ly
set code_in_row [expr {$core_width >= $code_in_row_min_width}]
if {$code_in_row} {
  set gap_lx [expr {$centre_x - $code_width / 2 - $macro_spacing}]
  set gap_ux [expr {$centre_x + $code_width / 2 + $macro_spacing}]
  place_sram $code [expr {$centre_x - $code_width / 2}] $south_y MX
} else {
  set gap_lx $channel_lx
  set gap_ux $channel_ux
  place_sram $code [expr {$centre_x - $code_width / 2}] [expr {$south_y + $bank_height + $code_band_gap}] MX
}
place_sram [dict get $banks 0 1] [expr {$gap_lx - $bank_width}] $south_y MX
place_sram [dict get $banks 0 0] [expr {$gap_lx - 2 * $bank_width - $macro_spacing}] $south_y MX
place_sram [dict get $banks 0 2] $gap_ux $south_y MX
place_sram [dict get $banks 0 3] [expr {$gap_ux + $bank_width + $macro_spacing}] $south_y MX
puts "Code memory [expr {$code_in_row ? {in the south row} : {in the middle band}}]"

# Macros must lie in the core, on the grid and apart from each other
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 13 "[$inst getName] lies outside the core"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} {
    utl::error FLW 14 "[$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 15 "[$inst getName] overlaps [$other getName]"
    }
  }
}

# Halos: no rows under a macro or within its halo, and none in the narrow pockets
# beside the rows, which the TopMetal1 straps of both nets would not reach
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Soft blockage over the north channel, so that only buffers go there and its mouth stays open for routing
proc soft_blockage {lx ly ux uy} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] [um $lx] [um $ly] [um $ux] [um $uy]]
  $blockage setSoft
}
soft_blockage $channel_lx $north_y $channel_ux $core_uy

# Pins: photon port west, record port east, clocks, resets, AXI and scan north over the channel
set band_ly [expr {$south_y + $bank_height}]
set band_uy $north_y
proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if {![llength $names]} {
    utl::error FLW 16 "no port matches $patterns"
  }
  return $names
}
set west_names [port_names $west_pins]
set east_names [port_names $east_pins]
set north_names [port_names $north_pins]
set placed_count [expr {[llength $west_names] + [llength $east_names] + [llength $north_names]}]
if {$placed_count != [llength [$block getBTerms]]} {
  utl::error FLW 17 "[expr {[llength [$block getBTerms]] - $placed_count}] ports have no side"
}
set die_band_ly [expr {$band_ly + $macro_halo}]
set die_band_uy [expr {$band_uy - $macro_halo}]
set_io_pin_constraint -pin_names $west_names -region [format "left:%.2f-%.2f" $die_band_ly $die_band_uy]
set_io_pin_constraint -pin_names $east_names -region [format "right:%.2f-%.2f" $die_band_ly $die_band_uy]
set_io_pin_constraint -pin_names $north_names -region [format "top:%.2f-%.2f" [expr {$channel_lx + $macro_halo}] [expr {$channel_ux - $macro_halo}]]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 1.0

# Scan flops replace the plain ones here, because scan_replace stops on this kit
# once the power grid exists. The chains are stitched after global placement.
set_dft_config -max_chains 10 -clock_mixing no_mix
scan_replace
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
puts "Scan flops: $scan_flops"

puts [format "Floorplan: die %.2f x %.2f um, core %.2f x %.2f um, middle band %.1f um" \
  $die_width $die_height $core_width $core_height [expr {$band_uy - $band_ly}]]
write_checkpoint floorplan
