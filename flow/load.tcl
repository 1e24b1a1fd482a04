# Views, threads and the checks that every stage repeats

set_thread_count $::env(NUM_THREADS)
source $flow_dir/spare_lib.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $kit_dir/sg13g2_sram/lef/$sram_2p.lef
read_lef $kit_dir/sg13g2_sram/lef/$sram_1p.lef
# Slow corner for setup, fast corner for hold
define_corners slow fast
foreach {corner cell_corner sram_corner} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
  read_liberty -corner $corner $cell_lib_dir/sg13g2_stdcell_$cell_corner.lib
  read_liberty -corner $corner $kit_dir/sg13g2_sram/lib/${sram_2p}_$sram_corner.lib
  read_liberty -corner $corner $kit_dir/sg13g2_sram/lib/${sram_1p}_$sram_corner.lib
}

# The SDC is read with its messages captured, because a name that matches nothing
# is only a warning in OpenSTA and must stop the flow here.
proc read_constraints {} {
  utl::teeStringBegin
  set failed [catch {read_sdc $::sdc_file} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    utl::error FLW 1 "SDC: $message"
  }
  foreach line [split $log "\n"] {
    if {[regexp {not found|matches nothing|no match|object .* not} $line]} {
      utl::error FLW 2 "SDC names an object that does not exist: $line"
    }
  }
}

proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    utl::error FLW 3 "[llength $open] supply pins unconnected, first [lrange $open 0 4]"
  }
  puts "Supply pins: all connected"
}

# Spare flops have their clock pins tied low, so their unclocked pins are left out, each
# only once spare_fault finds it a true spare
proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set log [utl::teeStringEnd]
  set block [ord::get_db_block]
  set failed 0
  set spare_pins 0
  set list ""
  foreach line [split $log "\n"] {
    if {[regexp {^Warning: There (is|are) \d+ (unconstrained endpoint|register|unclocked|combinational loop|generated clock|pins? with multiple clocks)} $line -> verb what]} {
      set list $what
      if {$what ne "unclocked"} {
        set failed 1
      }
    } elseif {$list eq "unclocked" && [regexp {^\s+(\S+)/CLK$} $line -> name]} {
      set inst [$block findInst $name]
      if {$inst ne "NULL" && [is_spare $inst]} {
        incr spare_pins
      } else {
        puts "Unclocked register pin $name/CLK is not a spare's"
        set failed 1
      }
    } elseif {$list eq "unclocked" && [regexp {^\s+\S} $line]} {
      puts "Unread line in the unclocked register list: $line"
      set failed 1
    } elseif {![regexp {^\s} $line]} {
      set list ""
    }
  }
  if {$failed} {
    utl::error FLW 4 "timing is not fully constrained (see above)"
  }
  puts "Constraints: every endpoint constrained, $spare_pins unclocked pins of spare flops left out"
}

proc um {value} { ord::microns_to_dbu $value }
proc dbu {value} { ord::dbu_to_microns $value }

proc write_checkpoint {name} {
  write_db $::build_dir/$name.odb
}
