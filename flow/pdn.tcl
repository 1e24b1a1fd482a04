# Power grid: Metal1 rails, Metal5 straps, TopMetal1 straps that carry the block's supply pins
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/load.tcl

read_db $build_dir/floorplan.odb

# Supply nets; the SRAM array supply joins VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core_grid -voltage_domains CORE -pins $core_strap_layer
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer $band_strap_layer -width $band_strap_width \
  -pitch $band_strap_pitch -offset $band_strap_offset
add_pdn_stripe -grid core_grid -layer $core_strap_layer -width $core_strap_width \
  -pitch $core_strap_pitch -offset $core_strap_offset
add_pdn_connect -grid core_grid -layers [list Metal1 $core_strap_layer]
add_pdn_connect -grid core_grid -layers [list $band_strap_layer $core_strap_layer]

# SRAM grid: Metal5 straps across the macros' upright Metal4 supply pins
set sram_masters [list $sram_2p $sram_1p]
define_pdn_grid -macro -name sram_grid -cells $sram_masters -halo $macro_halo -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer $band_strap_layer -width $sram_strap_width \
  -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 4}]
add_pdn_connect -grid sram_grid -layers [list Metal4 $band_strap_layer]
add_pdn_connect -grid sram_grid -layers [list $band_strap_layer $core_strap_layer]

pdngen

# Every supply pin must be on its net
global_connect
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

write_checkpoint pdn
