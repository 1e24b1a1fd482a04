# Fill cells, final database and DEF
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/load.tcl

read_db $build_dir/eco.odb

# Plain fill only, because the kit's decap cells break rule M1.b
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
check_supplies
write_checkpoint final
write_def $build_dir/final.def
write_verilog $build_dir/final.v
