# LEF abstract of the final layout for the top
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(NUM_THREADS)

read_lef $tech_lef
read_lef $cell_lef
read_lef $kit_dir/sg13g2_sram/lef/$sram_2p.lef
read_lef $kit_dir/sg13g2_sram/lef/$sram_1p.lef
read_db $::env(LAYOUT)

set abstract $::env(LEF_OUT)
write_abstract_lef -bloat_occupied_layers $abstract.raw

# The writer bounds each obstruction by the shapes on its layer (10.71 um short of the
# south edge in run r07), and it also covers TopMetal1, where every shape is a supply pin.
# The obstructions are written again: the whole outline on each signal layer and
# nothing on TopMetal1, so that the chip can drop its vias onto our supply pins.
set stream [open $abstract.raw]
set text [read $stream]
close $stream
if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> written]} {
  utl::error FLW 105 "write_abstract_lef wrote no obstructions"
}
set written_layers [regexp -all -inline {LAYER (\S+) ;} $written]
set written_layers [lmap {match layer} $written_layers {set layer}]
foreach layer $written_layers {
  if {$layer ni $signal_layers && $layer ne $supply_pin_layer} {
    utl::error FLW 106 "write_abstract_lef obstructs $layer, which is neither a signal layer nor $supply_pin_layer"
  }
}

set die [[ord::get_db_block] getDieArea]
set outline [lmap corner [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {format %.10g [expr {$corner / double([[ord::get_db_tech] getDbUnitsPerMicron])}]}]
set obstructions "  OBS\n"
foreach layer $signal_layers {
  append obstructions "    LAYER $layer ;\n     RECT  $outline ;\n"
}
append obstructions "  END\n"
regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstructions" text

set stream [open $abstract w]
puts -nonewline $stream $text
close $stream
file delete $abstract.raw
puts "Abstract: outline $outline, obstructions on $signal_layers (written on $written_layers)"
