# RTL as plain Verilog for Icarus, which cannot read some of its SystemVerilog
package require json

set design [json::json2dict [read [open $::env(DESIGN_JSON)]]]
set root [expr {[info exists ::env(RTL_ROOT)] ? $::env(RTL_ROOT) : "."}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Kit cells and SRAMs as black boxes; the simulation takes the kit's own models
yosys read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
yosys read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_typ_1p20V_25C.lib
yosys read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_typ_1p20V_25C.lib

# Processes only: no optimization, so that undriven and unknown values stay as written
yosys read_slang --top [dict get $design top] --threads $::env(NUM_THREADS) {*}[lmap file [dict get $design files] {file join $root $file}]
yosys hierarchy -check -top [dict get $design top]
yosys proc
# Cells that write_verilog leaves as instances become plain gates
yosys bmuxmap
yosys demuxmap
yosys bwmuxmap
yosys write_verilog -noattr $::env(OUT)
