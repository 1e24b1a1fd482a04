# A chain flop with a spare's name: scan stitching must stop on it
[$block findInst {u_corr.busy$_DFFE_PN0P_}] rename spare_corr_90_flop_0
source $flow_dir/scan_stitch.tcl
