#!/bin/bash
# Scan shift simulation of a netlist: scan_shift.sh NETLIST PLACE_LOG WORK_DIR
set -euo pipefail
netlist=$1
place_log=$2
work=$3
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$work"

# Chain lengths as the flow stitched them
lengths=$(sed -n 's/^Scan chain \([0-9]*\): *\([0-9]*\) flops.*/+length\1=\2/p' "$place_log")
if [ -z "$lengths" ]; then
  echo "FAIL  no 'Scan chain N: M flops' lines in $place_log"
  exit 1
fi

# Cells from the kit's Liberty functions, SRAMs from the kit's functional models
python3 tests/liberty_models.py "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" "$netlist" "$work/cells.v"
verilator --binary --timing -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module scan_shift_tb -Mdir "$work/obj" -j "$NUM_THREADS" --build-jobs "$NUM_THREADS" \
  tests/scan_shift_tb.sv "$work/cells.v" "$netlist" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; exit 1; }
"$work/obj/Vscan_shift_tb" $lengths
