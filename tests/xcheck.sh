#!/bin/bash
# Four-state reset check of the RTL in Icarus: xcheck.sh RTL_ROOT WORK_DIR
set -euo pipefail
root=$1
work=$2
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$work"

RTL_ROOT=$root OUT=$work/rtl.v yosys -q -l "$work/yosys.log" -c tests/rtl_verilog.tcl > /dev/null

# The kit's cell models carry specify paths that Icarus only warns about
iverilog -g2012 -DFUNCTIONAL -o "$work/xcheck.vvp" -s xcheck_tb tests/xcheck_tb.sv "$work/rtl.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" > "$work/iverilog.log" 2>&1 \
  || { grep -v "ifnone with an edge" "$work/iverilog.log" | tail -20; exit 1; }
vvp -n "$work/xcheck.vvp"
