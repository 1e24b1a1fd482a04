# Parasitics of the final layout at the three corners, from one extraction scaled as the
# flow's own corners are
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/extraction.tcl
set_thread_count $::env(NUM_THREADS)

read_lef $tech_lef
read_lef $cell_lef
read_lef $kit_dir/sg13g2_sram/lef/$sram_2p.lef
read_lef $kit_dir/sg13g2_sram/lef/$sram_1p.lef
read_db $::env(LAYOUT)
write_corner_spefs $::env(SPEF_PREFIX)
