#!/bin/bash
# PHOTONS saturation in Icarus, from a preloaded count: photons_saturation.sh RTL_ROOT WORK_DIR
set -uo pipefail

fail() {
  echo "FAIL photons saturation: $1"
  exit 1
}

[ $# -eq 2 ] || fail "usage: tests/photons_saturation.sh RTL_ROOT WORK_DIR, from the project root"
[ -f tests/rtl_verilog.tcl ] || fail "not run from the project root"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
root=$1
work=$2
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
export DESIGN_JSON=${DESIGN_JSON:-design.json}
export NUM_THREADS=${NUM_THREADS:-4}
mkdir -p "$work" || fail "cannot make $work"

RTL_ROOT=$root OUT=$work/rtl.v yosys -q -l "$work/yosys.log" -c tests/rtl_verilog.tcl > /dev/null \
  || { tail -20 "$work/yosys.log"; fail "yosys could not read the RTL"; }

# The kit's cell models carry specify paths that Icarus only warns about
iverilog -g2012 -DFUNCTIONAL -o "$work/photons.vvp" -s mangerite_alt_photons_tb "$root/tb/mangerite_alt_photons_tb.sv" \
  "$work/rtl.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" > "$work/iverilog.log" 2>&1 \
  || { grep -v "ifnone with an edge" "$work/iverilog.log" | tail -20; fail "iverilog could not build the bench"; }

timeout 600 vvp -n "$work/photons.vvp" > "$work/photons.log" 2>&1
status=$?
grep -v "^VCD\|^WARNING" "$work/photons.log"
[ $status -eq 0 ] || fail "vvp ended with status $status"

# The bench's last line is its verdict
verdict=$(grep -E "^(PASS|FAIL) photons saturation" "$work/photons.log" | tail -1)
[ -n "$verdict" ] || fail "no verdict from the bench"
case $verdict in
  PASS*) echo "PASS photons saturation" ;;
  *) fail "the bench failed" ;;
esac
