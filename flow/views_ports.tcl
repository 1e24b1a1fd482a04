# Edge that the SDC's port driver gives every input of the routed block at one corner,
# written as set_input_transition for a model session that has no drivers
source [file join [file dirname [info script]] views_corner.tcl]

read_db $::env(LAYOUT)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_mode_constraints func {set_input_delay set_output_delay}

set stream [open $::env(PORT_SLEWS) w]
foreach port [get_ports -filter "direction == input"] {
  foreach side {max min} {
    foreach rf {rise fall} {
      puts $stream [format "set_input_transition -%s -%s %.4f \[get_ports {%s}\]" $rf $side [get_property $port slew_${side}_$rf] [get_full_name $port]]
    }
  }
}
close $stream
