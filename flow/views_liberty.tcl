# Liberty timing model of the routed block at one corner in one mode of the constraints
source [file join [file dirname [info script]] views_corner.tcl]

read_db $::env(LAYOUT)
read_spef $::env(SPEF)
set ::clock_tree_built 1

# The model holds the block alone, and the top brings its own drivers, loads and port
# budgets. A driving cell left in would be counted into every arc of its port, and a port
# load into the pin's capacitance, so the SDC is read without them. Each input keeps the
# edge of the driver instead, because the first clock buffer is 50 ps slower on it than
# on an ideal edge.
set mode $::env(MODE)
read_mode_constraints $mode {set_driving_cell set_load set_input_delay set_output_delay}
source $::env(PORT_SLEWS)

# The cell keeps the block's name in every mode, and each library is named like its file
set library_name [expr {$mode eq "func" ? $design_name : "${design_name}_$mode"}]_$cell_corner
write_timing_model -library_name $library_name -cell_name $design_name $::env(MODEL_RAW)

set rows [open $::env(MARGINS) w]
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]

# Supply pins
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [[$bterm getNet] getSigType]
  if {$type eq "POWER"} {
    puts $rows "supply\t[$bterm getName]\tprimary_power"
  } elseif {$type eq "GROUND"} {
    puts $rows "supply\t[$bterm getName]\tprimary_ground"
  }
}

# Setup and hold of every data input, with the SDC's 5% derates. write_timing_model
# measures them without derates, and a check arc takes no derate at the top, so its own
# figures would be optimistic by 5% of the tree and data path inside the block (up to
# 0.34 ns at the slow corner in run r07). Each input is launched at time 0 of any clock,
# and the margin is measured from the path's start, as write_timing_model does.
# Paths under set_max_delay share one path group across the clocks, so the worst margin of
# a clock can lie far down the group. Every endpoint is read (the resets reach every flop in
# shift).
set launch [lindex [all_clocks] 0]
set measured 0
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  set_input_delay 0 -clock $launch $port
  foreach side {max min} check {setup hold} {
    foreach rf {rise fall} {
      set worst {}
      foreach end [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
        set edge [$end target_clk_edge]
        if {$edge eq "NULL"} continue
        set path [$end path]
        set data [expr {[$path arrival] - [[$path start_path] arrival]}]
        if {$check eq "setup"} {
          set margin [expr {$data - [$end target_clk_delay] + [$end margin]}]
        } else {
          set margin [expr {[$end target_clk_delay] - $data + [$end margin]}]
        }
        set key [list [get_full_name [get_property [$end target_clk] sources]] [expr {[$edge transition] eq "^" ? "rising" : "falling"}]]
        if {![dict exists $worst $key] || $margin > [dict get $worst $key]} {
          dict set worst $key $margin
        }
      }
      dict for {key margin} $worst {
        lassign $key clock_port edge
        puts $rows [format "check\t%s\t%s\t%s_%s\t%s\t%.5f" $name $clock_port $check $edge $rf [expr {$margin * 1e9}]]
        incr measured
      }
    }
  }
  unset_input_delay -clock $launch $port
}

# Clock to output at both ends of the analysis. write_timing_model writes the late arrival
# only, and the early one is up to 93 ps smaller at the slow corner in run r07, because
# the min analysis takes the kit's smaller pin capacitances. The top's hold check on our outputs
# would be optimistic by that much. Liberty holds one delay an arc, so liberty_margins.py
# writes a second model with the early arrivals, for read_liberty -min. Both are nominal,
# as write_timing_model measures them.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
sta::worst_slack_cmd max
set clock_names [lmap clock [all_clocks] {get_full_name $clock}]
set outputs 0
foreach port [get_ports -filter "direction == output"] {
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  set arrivals {}
  foreach rf {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $rf $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark] || $clock ni $clock_names} continue
        set time [expr {[$path arrival] - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
        set key [list $clock $mark $rf $side]
        if {![dict exists $arrivals $key] || ($side eq "max" ? $time > [dict get $arrivals $key] : $time < [dict get $arrivals $key])} {
          dict set arrivals $key $time
        }
      }
      $paths finish
    }
  }
  dict for {key time} $arrivals {
    lassign $key clock mark rf side
    if {$side ne "max" || ![dict exists $arrivals [list $clock $mark $rf min]]} continue
    set clock_port [get_full_name [get_property [get_clocks $clock] sources]]
    puts $rows [format "output\t%s\t%s\t%s\t%s\t%.5f\t%.5f" [get_full_name $port] $clock_port \
      [expr {$mark eq "^" ? "rising_edge" : "falling_edge"}] $rf [expr {[dict get $arrivals [list $clock $mark $rf min]] * 1e9}] [expr {$time * 1e9}]]
    incr outputs
  }
}
close $rows
puts "Liberty model: $design_name in $mode mode at $cell_corner (SRAM $sram_corner), $measured derated check values, $outputs early clock to output arrivals"
