# The spare flop's whole group under plain names: its flops have no clock, so scan
# stitching must stop on the first one it reaches
set group [spare_group_of [$spare_flop getName]]
foreach inst [$block getInsts] {
  if {[spare_group_of [$inst getName]] eq $group} {
    $inst rename [regsub {^spare_} [$inst getName] unused_]
  }
}
source $flow_dir/scan_stitch.tcl
