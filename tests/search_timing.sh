#!/bin/bash
# Search timing of the RTL at one lane count: search_timing.sh LANES WORK_DIR [FIRST_P LAST_P]
# SEARCH_STARTS=all runs every window start of each period in place of ten
set -uo pipefail

fail() {
  echo "FAIL search timing: $1"
  exit 1
}

[ $# -eq 2 ] || [ $# -eq 4 ] || fail "usage: tests/search_timing.sh LANES WORK_DIR [FIRST_P LAST_P], from the project root"
[ -f tests/search_timing_tb.sv ] || fail "not run from the project root"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
lanes=$1
work=$2
first=${3:-256}
last=${4:-2048}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
design_json=${DESIGN_JSON:-design.json}
mkdir -p "$work" || fail "cannot make $work"
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design_json") \
  || fail "cannot read $design_json"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
  -Wno-ZERODLY -DFUNCTIONAL -GLANES="$lanes" --Mdir "$work/obj" --top-module search_timing_tb -o sim -j 2 \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  $files tests/search_timing_tb.sv > "$work/build.log" 2>&1 \
  || { grep -E "%Error" "$work/build.log" | head -20; fail "verilator could not build the harness at $lanes lanes"; }

starts=
[ "${SEARCH_STARTS:-}" = all ] && starts=+every_start
timeout 7200 "$work/obj/sim" +first="$first" +last="$last" $starts > "$work/search.log" 2>&1
status=$?
grep "^FAIL" "$work/search.log" | head -20
verdict=$(grep -E "^(PASS|FAIL) search timing" "$work/search.log" | tail -1)
[ -n "$verdict" ] || fail "no verdict from the harness at $lanes lanes (status $status)"

# Least lead of the clear over the decision, largest overhead, and the steps at the largest P
awk -v lanes="$lanes" '
  $1 == "SEARCH" {
    for (i = 2; i < NF; i += 2)
      value[$i] = $(i + 1)
    lead = value["done"] - value["cleared"]
    if (count == 0 || lead < least) { least = lead; least_at = "P " value["P"] " h0 " value["h0"] }
    if (count == 0 || value["overhead"] > most) { most = value["overhead"]; most_at = "P " value["P"] " h0 " value["h0"] }
    count++
    if (value["h0"] == 0) {
      steps = sprintf("P %d: UPDATE_CYCLES %d, search start %d, first group %d, last group %d, result copy %d, last result %d, decision %d, record %d",
                      value["P"], value["update"], value["start"], value["first_take"], value["last_take"],
                      value["copy"], value["result"], value["done"], value["push"])
    }
  }
  END {
    if (count == 0) { print "no searches"; exit 1 }
    printf "%d lanes, %d searches: clear ends %d cycles before the decision at least (%s), overhead %d cycles at most (%s)\n",
           lanes, count, least, least_at, most, most_at
    print steps
  }' "$work/search.log" || fail "no search lines from the harness at $lanes lanes"

case $verdict in
  PASS*) echo "PASS search timing at $lanes lanes, P $first to $last" ;;
  *) fail "$verdict" ;;
esac
