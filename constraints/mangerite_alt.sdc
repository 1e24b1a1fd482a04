# Mangerite-ALT constraints for the functional (func) and scan shift (shift) modes

set mode func
if {[info exists ::SIGNOFF_MODE] && $::SIGNOFF_MODE ne ""} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "unknown mode $mode"
}

# Clocks
if {$mode eq "func"} {
  set core_period 8.70
  set cfg_period 17.40
  set ts_period 10.00
} else {
  set core_period 50.0
  set cfg_period 50.0
  set ts_period 50.0
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg -period $cfg_period -waveform [list 0 [expr {$cfg_period / 2}]] [get_ports clk_cfg]
create_clock -name clk_ts -period $ts_period [get_ports clk_ts]

if {$mode eq "func"} {
  foreach clock {clk_core clk_cfg clk_ts} {
    set period [get_property [get_clocks $clock] period]
    set_clock_uncertainty -setup [format %.3f [expr {0.03 * $period}]] [get_clocks $clock]
  }
} else {
  set_clock_uncertainty -setup 1.5 [all_clocks]
}
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
if {$mode eq "func"} {
  # Functional mode: scan shift off, so the five clock gates follow their enables
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: reset synchronizers in use
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Scan shift: flops take scan data and the clock gates are held open
  set_case_analysis 1 [get_ports scan_en]
  # Scan shift: reset synchronizers bypassed so that the tester controls every reset
  set_case_analysis 1 [get_ports test_mode]
}

# Port drive, load and derates
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [concat [all_inputs] [all_outputs]]
set_max_fanout 8 [current_design]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set cfg_outside [at_mean_arrival clk_cfg]
set ts_outside [at_mean_arrival clk_ts]
set axi_inputs [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]
set record_outputs [get_ports {rec_valid rec_data[*]}]

# Scan chains 0 to 7 run on clk_core, 8 on clk_cfg and 9 on clk_ts
set scan_chains [list {0 1 2 3 4 5 6 7} $core_outside {8} $cfg_outside {9} $ts_outside]

if {$mode eq "func"} {
  # clk_core: east record port, budgets from the mean clock arrival at the registers
  set_input_delay {*}$core_outside -max 4.3 [get_ports rec_ready]
  set_input_delay {*}$core_outside -min 0.0 [get_ports rec_ready]
  set_output_delay {*}$core_outside -max 3.9 $record_outputs
  set_output_delay {*}$core_outside -min 0.0 $record_outputs

  # clk_cfg: north AXI4-Lite port
  set_input_delay {*}$cfg_outside -max 9.5 $axi_inputs
  set_input_delay {*}$cfg_outside -min 0.0 $axi_inputs
  set_output_delay {*}$cfg_outside -max 9.5 $axi_outputs
  set_output_delay {*}$cfg_outside -min 0.0 $axi_outputs

  # clk_ts: west photon port, against the forwarded clock at its pin
  set_input_delay -clock clk_ts -max 4.5 [get_ports ph_*]
  set_input_delay -clock clk_ts -min 0.4 [get_ports ph_*]

  # Scan ports carry no data in this mode, so each gets half of its chain's clock period
  set port_budget {}
} else {
  # Scan shift: the tester drives and samples every port within 10 ns of its clock
  set port_budget 10.0
  set_input_delay {*}$core_outside -max $port_budget [get_ports rec_ready]
  set_input_delay {*}$core_outside -min 0.0 [get_ports rec_ready]
  set_output_delay {*}$core_outside -max $port_budget $record_outputs
  set_output_delay {*}$core_outside -min 0.0 $record_outputs
  set_input_delay {*}$cfg_outside -max $port_budget $axi_inputs
  set_input_delay {*}$cfg_outside -min 0.0 $axi_inputs
  set_output_delay {*}$cfg_outside -max $port_budget $axi_outputs
  set_output_delay {*}$cfg_outside -min 0.0 $axi_outputs
  set_input_delay {*}$ts_outside -max $port_budget [get_ports ph_*]
  set_input_delay {*}$ts_outside -min 0.0 [get_ports ph_*]
}

foreach {bits outside} $scan_chains {
  set budget $port_budget
  if {$budget eq ""} {
    set budget [expr {[get_property [get_clocks [lindex $outside 1]] period] / 2.0}]
  }
  foreach bit $bits {
    set_input_delay {*}$outside -max $budget [get_ports scan_in[$bit]]
    set_input_delay {*}$outside -min 0.0 [get_ports scan_in[$bit]]
    set_output_delay {*}$outside -max $budget [get_ports scan_out[$bit]]
    set_output_delay {*}$outside -min 0.0 [get_ports scan_out[$bit]]
  }
}

# Asynchronous inputs and the photon FIFO crossing
set crossing_bound $core_period

# Register inputs that the given pins reach through logic left live by the case analysis
proc reached_inputs {from registers} {
  set inputs {}
  foreach pin [get_pins -of_objects $registers -filter "direction == input"] {
    dict set inputs [get_full_name $pin] 1
  }
  set found {}
  foreach pin [get_fanout -from $from -endpoints_only -flat] {
    if {[dict exists $inputs [get_full_name $pin]]} {
      lappend found $pin
    }
  }
  if {![llength $found]} {
    error "[llength $from] pins reach no register"
  }
  return $found
}

# The resets are asynchronous to every clock and enter each domain through a two-stage synchronizer
# (bypassed by test_mode in shift), so the wire to the first stage is bounded to one clk_core
# period and needs no hold check.
set reset_ports [get_ports {rst_core_n rst_cfg_n rst_ts_n}]
# A zero input delay against each reset's own clock gives the synchronizer's first stage a clocked
# start, which the bound below then replaces
set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0.0 -clock clk_cfg [get_ports rst_cfg_n]
set_input_delay 0.0 -clock clk_ts [get_ports rst_ts_n]
# The clock gates' enables are forced high in reset, so in shift, where test_mode bypasses
# the synchronizers, a reset port reaches them too; the tester holds every reset inactive there
set gate_cells [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
set reset_inputs [reached_inputs $reset_ports [concat [all_registers] $gate_cells]]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_ports -to $reset_inputs
# Hold is cut on the asynchronous resets for the reason above
set_false_path -hold -from $reset_ports -to $reset_inputs

# clk_ts is asynchronous to clk_core and meets it only in the photon FIFO. The Gray write pointer
# crosses into a two-stage synchronizer and the stored words are read by clk_core only once that
# pointer shows them written, so each crossing wire is bounded to one clk_core period.
set ts_registers [all_registers -clock clk_ts]
set core_registers [all_registers -clock clk_core]
set ts_outputs [get_pins -of_objects $ts_registers -filter "direction == output"]
set core_outputs [get_pins -of_objects $core_registers -filter "direction == output"]
set core_capture [reached_inputs $ts_outputs $core_registers]
set_max_delay $crossing_bound -ignore_clock_latency -from $ts_registers -to $core_capture
# Hold is cut on the FIFO's clk_ts to clk_core crossing for the reason above
set_false_path -hold -from $ts_registers -to $core_capture

# The Gray read pointer crosses back into the clk_ts synchronizer under the same bound.
set ts_capture [reached_inputs $core_outputs $ts_registers]
set_max_delay $crossing_bound -ignore_clock_latency -from $core_registers -to $ts_capture
# Hold is cut on the FIFO's clk_core to clk_ts crossing for the reason above
set_false_path -hold -from $core_registers -to $ts_capture
