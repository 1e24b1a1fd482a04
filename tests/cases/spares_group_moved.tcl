# Moves the spare group nearest the core centre to the south-west corner of the core
source [file join [file dirname [info script]] .. .. flow spare_lib.tcl]
read_db $::env(LAYOUT_IN)
set block [ord::get_db_block]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

set nearest ""
set nearest_distance inf
foreach inst [$block getInsts] {
  if {![spare_named $inst]} continue
  lassign [$inst getLocation] x y
  set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
  if {$distance < $nearest_distance} {
    set nearest_distance $distance
    set nearest [spare_group_of [$inst getName]]
  }
}

set moved 0
set x [$core xMin]
foreach inst [$block getInsts] {
  if {[spare_named $inst] && [spare_group_of [$inst getName]] eq $nearest} {
    # A FIRM cell can't be moved, so it is released and held again
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation $x [$core yMin]
    $inst setPlacementStatus $status
    incr x [[$inst getMaster] getWidth]
    incr moved
  }
}
puts "Moved $moved cells of spare group $nearest to the south-west corner of the core"
write_db $::env(LAYOUT_OUT)
