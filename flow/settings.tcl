# Flow settings for mangerite_alt, by stage

set design_name mangerite_alt
set build_dir $::env(BUILD_DIR)
set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
set sdc_file $project_dir/constraints/mangerite_alt.sdc

# Kit
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
# Cell timing comes from the flow platform's Liberty (revision 0.1.3), the views that the
# sign-off reads. The kit's own revision 0.1.4 has 2 to 9% more input capacitance and read
# up to 0.39 ns less setup slack on the r09 layout, which the flow then repaired as real.
set cell_lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set cell_lib $cell_lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_2p RM_IHPSG13_2P_512x16_c2_bm_bist
set sram_1p RM_IHPSG13_1P_512x16_c2_bm_bist
set site CoreSite

# Floorplan
set utilization 0.53
set utilization_tolerance 0.03
# Standard cells grow by the clock tree, hold and repair buffers after synthesis and
# the scan swap: 808,054 um2 in the final layout of run r07 against 716,261 um2 of
# synthesized cells and scan allowance, a factor of 1.128
set cell_growth 1.128
set aspect_ratio 1.5
set core_margin {10.08 11.34}
set channel_width 250.0
set macro_spacing 20.0
set macro_halo 10.0
set row_min_width 80.0
set code_in_row_min_width 1930.0
set code_band_gap 40.0

# Pins, by side; north pins sit over the channel
set west_pins {clk_ts rst_ts_n ph_*}
set east_pins {rec_*}
set north_pins {clk_core clk_cfg rst_core_n rst_cfg_n s_axi_* scan_en test_mode scan_in* scan_out*}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# Routing
set route_hold_margin 0.1
# Power recovery stops at this setup slack, above the release's 0.2 ns at sign-off,
# whose reading is up to 0.3 ns above the flow's on some paths
set recover_power_margin 0.5
# Extraction read up to 6% more capacitance and slew than the global routes in run r07,
# so repair on global routes keeps this margin in percent below the Liberty limits
set route_repair_margin 15
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set route_layers Metal2-Metal5
set supply_pin_layer TopMetal1
set chip_layers {TopMetal2}
# The chip's horizontal TopMetal2 straps that feed the block, each net at this pitch
set chip_strap_pitch 151.2
set track_pitch {0.48 0.42}

# Power grid
set rail_width 0.44
set core_strap_layer TopMetal1
set core_strap_width 4.0
set core_strap_pitch 75.6
set core_strap_offset 13.6
set band_strap_layer Metal5
set band_strap_width 2.0
set band_strap_pitch 75.6
# Metal5 straps run mid-row, clear of the rails that stack up to TopMetal1
set band_strap_offset 39.69
set sram_strap_width 2.0
set sram_strap_pitch 15.0

# Placement
set place_density 0.62
# A flop farther than this from the only logic that drives its D moves beside it; three
# flops of run r09's global placement lay 490 to 770 um away, the next 390 um
set far_register_distance 450.0
# Spare groups: lattice pitch, outer rows a fraction of a pitch inside the band, end
# groups of the offset rows this far from the core edge, and the reach to every flop
set spare_pitch 210.0
set spare_row_inset 0.25
set spare_edge_inset 15.0
set spare_reach 150.0

# The kit's fanout limit, which binds the clock nets too
set max_fanout 8

# Clock trunks: buffers down the north channel to the core centre and out to the gates
set regional_gates {u_cg_fold u_cg_hist0 u_cg_hist1 u_cg_corr u_cg_sf}
# The trunk's cell is left out of the tree builder's list, which skips any net that
# already holds one of its own buffers
set trunk_buffer sg13g2_buf_16
set trunk_spacing 450.0
# Every flop and SRAM clock pin of clk_core and clk_cfg is padded to this insertion
# delay, the middle of the 2.3 to 2.7 ns window
set insertion_target 2.5
# The gates are held within 0.25 ns, inside the 0.3 ns band, for the shift that routing brings
set gate_band_target 0.25
# SRAM clock pins arrive this much before the flops, so not after their read registers
set sram_lead 0.05
# SRAM clock pins below this target get a pad in the clock ECO. A pad adds at least
# 0.1 ns, so the pins left alone arrive no earlier than 2.35 ns. With 2.35 as the
# target, run r11 left u_hist1_b0 at 2.288 ns, which sign-off's port driver took to
# 2.299 ns, under the specification's 2.3 ns.
set sram_eco_floor 2.45
# Padding cells and their delay in ns at the slow corner with a short load, from the
# Liberty tables; sg13g2_buf_1 as measured behind the trunk's fast edges (run r06)
set pad_cells {sg13g2_dlygate4sd3_1 0.70 sg13g2_dlygate4sd2_1 0.42 sg13g2_dlygate4sd1_1 0.33 sg13g2_buf_1 0.10}

# Clock tree and repair
set hold_margin 0.05
