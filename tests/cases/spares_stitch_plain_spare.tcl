# A spare flop with a plain name: its group's tie cells now drive a cell outside the
# group, so scan stitching must stop on them
$spare_flop rename flop_from_spare
source $flow_dir/scan_stitch.tcl
