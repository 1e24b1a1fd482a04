#!/bin/bash
# Port trace of every bench run against a reference commit's RTL:
# trace_compare.sh REFERENCE_COMMIT WORK_DIR [RTL_ROOT]
set -uo pipefail

fail() {
  echo "FAIL trace compare: $1"
  exit 1
}

[ $# -eq 2 ] || [ $# -eq 3 ] || fail "usage: tests/trace_compare.sh REFERENCE_COMMIT WORK_DIR [RTL_ROOT], from the project root"
[ -f tests/trace_monitor.sv ] || fail "not run from the project root"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
reference=$1
work=$2
root=${3:-.}
design_json=${DESIGN_JSON:-design.json}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
[ -f "$design_json" ] || fail "no $design_json"
[ -d "$root/rtl" ] || fail "no rtl/ under $root"

# Reference tree
commit=$(git rev-parse --verify --quiet "$reference^{commit}") \
  || fail "commit $reference is not in this clone; the check needs a clone with its history"
short=$(git rev-parse --short=7 "$commit")
rm -rf "$work/reference" "$work/current" && mkdir -p "$work/reference/tree" "$work/current/tree" || fail "cannot make $work"
git archive "$commit" rtl | tar -x -C "$work/reference/tree" || fail "cannot take rtl/ from $short"
git show "$commit:design.json" > "$work/reference/tree/design.json" || fail "cannot take design.json from $short"

# The current tree is copied first, so that an edit during the build does not mix two versions
cp -r "$root/rtl" "$work/current/tree/" || fail "cannot copy $root/rtl"

# Bench and runs, from the current design.json
json() {
  python3 -c "import json, sys; design = json.load(open(sys.argv[1])); $1" "$design_json"
}
top=$(json 'print(design["top"])') || fail "cannot read $design_json"
bench_top=$(json 'print(design["bench"]["top"])')
bench_files=$(json 'print(" ".join(design["bench"]["files"]))')
timescale=$(json 'print(design["bench"].get("timescale") or "1ns/1ps")')
period=$(json 'print(design["clocks"][0]["period_ns"])')
mapfile -t runs < <(json 'print("\n".join(design["bench"]["plusargs"]))')
[ ${#runs[@]} -gt 0 ] || fail "no bench runs in $design_json"

# Every output of the top must be traced, and every traced name must be a port
check_ports() {
  local name=$1 tree=$2 files=$3 top_file port
  top_file=$(grep -l -E "^module +$top\b" $files | head -1)
  [ -n "$top_file" ] || fail "no module $top in the $name tree"
  outputs=$(sed -n -E 's/^\s*output\s+(logic\s+|wire\s+|reg\s+)?(\[[^]]*\]\s*)?([A-Za-z_][A-Za-z0-9_]*).*/\3/p' "$top_file")
  [ -n "$outputs" ] || fail "no output ports read from $top_file"
  for port in $outputs; do
    grep -q -E "^\s*\.$port\s*\($port\)" tests/trace_monitor.sv || fail "output $port of $top in the $name tree is not traced"
  done
  for port in $(sed -n -E 's/^\s*\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\1\).*/\1/p' tests/trace_monitor.sv); do
    grep -q -E "^\s*(input|output)\s.*\b$port\b" "$top_file" || fail "traced name $port is not a port of $top in the $name tree"
  done
}

# Same simulator, flags and models as the sign-off bench, with the kit's own cell models.
# The bench compiles to one very large function, which takes minutes at -O1 and well
# under one at -O0, while the runs are short either way.
build() {
  local name=$1 tree=$2 tree_json=$3 files
  files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' \
    "$tree_json" "$tree") || fail "cannot read the file list of the $name tree"
  check_ports "$name" "$tree" "$files"
  verilator --binary --timing --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
    --output-split-cfuncs 1000 -j 1 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --Mdir "$work/$name/obj" --top-module "$bench_top" -o bench -I"$tree/rtl" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    $files $bench_files tests/trace_monitor.sv > "$work/$name/build.log" 2>&1 \
    || { grep -E "%Error|error:" "$work/$name/build.log" | head -20; fail "verilator could not build the $name tree ($work/$name/build.log)"; }
}

# Both trees start from zeros, with the bench's own seed, as the sign-off bench runs
simulate() {
  local name=$1 args run status
  mkdir -p "$work/$name/runs"
  for args in "${runs[@]}"; do
    run=$(echo "$args" | sed -e 's/^+//' -e 's/ +/,/g')
    timeout 600 "$work/$name/obj/bench" +verilator+seed+1 +verilator+rand+reset+0 \
      +trace_file="$work/$name/runs/$run.trace" $args +period_ns="$period" > "$work/$name/runs/$run.log" 2>&1
    status=$?
    echo $status > "$work/$name/runs/$run.status"
  done
}

start=$SECONDS
build reference "$work/reference/tree" "$work/reference/tree/design.json" &
reference_build=$!
build current "$work/current/tree" "$design_json" &
current_build=$!
wait $reference_build
reference_status=$?
wait $current_build
current_status=$?
[ $reference_status -eq 0 ] || fail "the reference tree ($short) did not build"
[ $current_status -eq 0 ] || fail "the current tree ($root) did not build"
echo "Built both trees in $((SECONDS - start)) s"

start=$SECONDS
simulate reference &
reference_runs=$!
simulate current &
current_runs=$!
wait $reference_runs $current_runs
echo "Ran ${#runs[@]} runs of each tree in $((SECONDS - start)) s"

# Traces in lockstep. The line order follows the bench's clocks alone, so line N is the
# same clock edge in both traces until the port values part.
compare() {
  local run=$1 reference_trace=$2 current_trace=$3
  awk -v run="$run" -v current="$current_trace" -v short="$short" '
    function report() {
      printf "FAIL trace %s: %s edge %d at %s ns differs from %s\n", run, $1, $2, $3, short
      for (i = 4; i <= NF; i++)
        if ($i != value[i])
          printf "  %-14s %s 0x%s, current 0x%s\n", port[i - 2], short, $i, value[i]
    }
    NR == 1 {
      if ($1 != "ports") { printf "FAIL trace %s: no port list in the reference trace\n", run; bad = 1; exit }
      for (i = 2; i <= NF; i++)
        port[i] = $i
      if ((getline line < current) <= 0 || line != $0) { printf "FAIL trace %s: the traces name different ports\n", run; bad = 1; exit }
      next
    }
    {
      if ((getline line < current) <= 0) {
        printf "FAIL trace %s: the current trace stops before %s edge %d at %s ns\n", run, $1, $2, $3
        bad = 1
        exit
      }
      if ($1 == "end") {
        ended = 1
        if (line != $0) {
          printf "FAIL trace %s: the runs end at %s ns (%s) and %s ns (current)\n", run, $2, short, substr(line, 5)
          bad = 1
        }
        exit
      }
      edges[$1]++
      if (line == $0)
        next
      split(line, value)
      if (value[1] != $1 || value[2] != $2 || value[3] != $3) {
        printf "FAIL trace %s: the traces part at %s edge %d at %s ns\n", run, $1, $2, $3
        bad = 1
        exit
      }
      if (differ[$1] == 0)
        report()
      differ[$1]++
      bad = 1
    }
    END {
      if (NR == 0) { printf "FAIL trace %s: the reference trace is empty\n", run; exit 1 }
      if (!bad && !ended) { printf "FAIL trace %s: the reference trace has no end line\n", run; exit 1 }
      if (!bad && (getline line < current) > 0) { printf "FAIL trace %s: the current trace runs on after the end\n", run; exit 1 }
      split("clk_core clk_cfg clk_ts", clocks)
      for (i = 1; i <= 3; i++)
        if (differ[clocks[i]] > 0)
          printf "  %s: %d of %d edges differ\n", clocks[i], differ[clocks[i]], edges[clocks[i]]
      if (bad)
        exit 1
      printf "PASS trace %s: %d clk_core, %d clk_cfg and %d clk_ts edges equal\n", run, edges["clk_core"], edges["clk_cfg"], edges["clk_ts"]
    }' "$reference_trace"
}

start=$SECONDS
failed=0
for args in "${runs[@]}"; do
  run=$(echo "$args" | sed -e 's/^+//' -e 's/ +/,/g')
  ok=1
  for name in reference current; do
    status=$(cat "$work/$name/runs/$run.status" 2>/dev/null || echo none)
    if [ "$status" != 0 ]; then
      echo "FAIL trace $run: the $name run ended with status $status ($work/$name/runs/$run.log)"
      ok=0
    fi
  done
  if [ $ok -eq 1 ] && compare "$run" "$work/reference/runs/$run.trace" "$work/current/runs/$run.trace"; then
    rm -f "$work/reference/runs/$run.trace" "$work/current/runs/$run.trace"
  else
    failed=$((failed + 1))
  fi
done
echo "Compared the traces in $((SECONDS - start)) s"

[ $failed -eq 0 ] || fail "$failed of ${#runs[@]} runs differ from $short"
echo "PASS trace compare: every output of $top equal to $short at every clock edge of ${#runs[@]} runs"
