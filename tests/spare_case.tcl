# Runs one spare case of tests/cases (CASE) on a placed database, which is read and never written
source [file join [file dirname [info script]] .. flow settings.tcl]
source $flow_dir/load.tcl
read_db $::env(LAYOUT)
read_constraints
set block [ord::get_db_block]

# First spare flop by name, for the cases that rename one
set spare_flop ""
foreach inst [$block getInsts] {
  if {[is_spare $inst] && [string match *_flop_* [$inst getName]] && ($spare_flop eq "" || [$inst getName] < [$spare_flop getName])} {
    set spare_flop $inst
  }
}
if {$spare_flop eq ""} {
  utl::error FLW 150 "no spare flop in $::env(LAYOUT)"
}

source $project_dir/tests/cases/spares_$::env(CASE).tcl
puts "Spare case $::env(CASE): the flow went on"
