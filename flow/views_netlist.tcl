# Netlist of the final layout without its physical-only cells, for simulation and timing
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(NUM_THREADS)

read_lef $tech_lef
read_lef $cell_lef
read_lef $kit_dir/sg13g2_sram/lef/$sram_2p.lef
read_lef $kit_dir/sg13g2_sram/lef/$sram_1p.lef
read_db $::env(LAYOUT)

# Fill, tap, end cap and antenna diode masters, by their LEF class
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST CORE_FEEDTHRU}} {
      lappend physical [$master getName]
    }
  }
}
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $physical} {
    incr removed
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "Netlist: $removed physical-only cells left out, of [llength $physical] masters: [lsort $physical]"
