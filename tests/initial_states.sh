#!/bin/bash
# Every bench run from zeros, ones and 20 random initial states: initial_states.sh WORK_DIR [RTL_ROOT]
# INITIAL_RUNS (run names) and INITIAL_RANDOM_STATES narrow it for short checks
set -uo pipefail

fail() {
  echo "FAIL initial states: $1"
  exit 1
}

[ $# -eq 1 ] || [ $# -eq 2 ] || fail "usage: tests/initial_states.sh WORK_DIR [RTL_ROOT], from the project root"
[ -f tests/initial_states.sh ] || fail "not run from the project root"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
work=$1
root=${2:-.}
design_json=${DESIGN_JSON:-design.json}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
jobs=4
run_timeout=300
random_states=${INITIAL_RANDOM_STATES:-20}
[ -f "$design_json" ] || fail "no $design_json"
[ -d "$root/rtl" ] || fail "no rtl/ under $root"

# The tree is copied first, so that an edit during the build does not mix two versions
rm -rf "$work/tree" "$work/obj" "$work/runs" && mkdir -p "$work/tree" "$work/runs" || fail "cannot make $work"
cp -r "$root/rtl" "$work/tree/" || fail "cannot copy $root/rtl"

json() {
  python3 -c "import json, sys; design = json.load(open(sys.argv[1])); $1" "$design_json" "${@:2}"
}
bench_top=$(json 'print(design["bench"]["top"])') || fail "cannot read $design_json"
bench_files=$(json 'print(" ".join(design["bench"]["files"]))')
timescale=$(json 'print(design["bench"].get("timescale") or "1ns/1ps")')
period=$(json 'print(design["clocks"][0]["period_ns"])')
files=$(json 'print(" ".join(sys.argv[2] + "/" + f for f in design["files"]))' "$work/tree") \
  || fail "cannot read the file list of $design_json"
mapfile -t runs < <(json 'print("\n".join(design["bench"]["plusargs"]))')
if [ -n "${INITIAL_RUNS:-}" ]; then
  selected=$(json '
names = {a: a.lstrip("+").replace(" +", ",") for a in design["bench"]["plusargs"]}
wanted = sys.argv[2].split()
missing = [w for w in wanted if w not in names.values()]
if missing:
    sys.exit("no run " + ", ".join(missing))
print("\n".join(a for a, name in names.items() if name in wanted))' "$INITIAL_RUNS") \
    || fail "INITIAL_RUNS names a run that $design_json does not have"
  mapfile -t runs <<< "$selected"
fi
[ ${#runs[@]} -gt 0 ] || fail "no bench runs in $design_json"

# Verilator gives every word of an unpacked array the same random value, so the SRAM
# models would start with one word repeated. In the random states these modules,
# bound into the kit's models, give every word its own value from +fill_seed and the
# instance name. Zeros and ones are left to Verilator, which fills those exactly.
cat > "$work/sram_fill.sv" <<'EOF'
package mng_sram_fill;
  function automatic longint unsigned start(int unsigned seed, string name);
    longint unsigned state;
    state = 64'hcbf29ce484222325 ^ 64'(seed);
    for (int i = 0; i < name.len(); i++)
      state = (state ^ 64'(name[i])) * 64'h100000001b3;
    return state == 0 ? 64'h9e3779b97f4a7c15 : state;
  endfunction

  function automatic longint unsigned next(longint unsigned state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction
endpackage

module mng_sram_fill_2p;
  int unsigned seed;
  longint unsigned state;

  initial begin
    if ($value$plusargs("fill_seed=%d", seed)) begin
      state = mng_sram_fill::start(seed, $sformatf("%m"));
      for (int a = 0; a < $size(SRAM_2P_behavioral_bm_bist.mem_arr); a++) begin
        state = mng_sram_fill::next(state);
        SRAM_2P_behavioral_bm_bist.mem_arr[a] = state[47:32];
      end
      $display("SRAM FILL %m %0d words", $size(SRAM_2P_behavioral_bm_bist.mem_arr));
    end
  end
endmodule

module mng_sram_fill_1p;
  int unsigned seed;
  longint unsigned state;

  initial begin
    if ($value$plusargs("fill_seed=%d", seed)) begin
      state = mng_sram_fill::start(seed, $sformatf("%m"));
      for (int a = 0; a < $size(SRAM_1P_behavioral_bm_bist.memory); a++) begin
        state = mng_sram_fill::next(state);
        SRAM_1P_behavioral_bm_bist.memory[a] = state[47:32];
      end
      $display("SRAM FILL %m %0d words", $size(SRAM_1P_behavioral_bm_bist.memory));
    end
  end
endmodule

bind SRAM_2P_behavioral_bm_bist mng_sram_fill_2p u_sram_fill ();
bind SRAM_1P_behavioral_bm_bist mng_sram_fill_1p u_sram_fill ();
EOF

# Same simulator, flags and models as the sign-off bench, with the kit's own cell models,
# built at -O0 because the bench's one very large function takes minutes at -O1
start=$SECONDS
verilator --binary --timing --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
  --output-split-cfuncs 1000 -j 1 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --Mdir "$work/obj" --top-module "$bench_top" -o bench -I"$work/tree/rtl" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  $files $bench_files "$work/sram_fill.sv" > "$work/build.log" 2>&1 \
  || { grep -E "%Error|error:" "$work/build.log" | head -20; fail "verilator could not build the bench ($work/build.log)"; }
echo "Built the bench in $((SECONDS - start)) s"

# States: name and simulator arguments
states=("zeros" "ones")
declare -A state_args=([zeros]="+verilator+seed+1 +verilator+rand+reset+0" [ones]="+verilator+seed+1 +verilator+rand+reset+1")
for seed in $(seq 1 $random_states); do
  states+=("seed$seed")
  state_args[seed$seed]="+verilator+seed+$seed +verilator+rand+reset+2 +fill_seed=$seed"
done

run_name() {
  echo "$1" | sed -e 's/^+//' -e 's/ +/,/g'
}

simulate() {
  local state=$1 args=$2 log
  log=$work/runs/$state/$(run_name "$args").log
  timeout $run_timeout "$work/obj/bench" ${state_args[$state]} $args +period_ns="$period" > "$log" 2>&1
  echo $? > "${log%.log}.status"
}

start=$SECONDS
for state in "${states[@]}"; do
  mkdir -p "$work/runs/$state"
  for args in "${runs[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge $jobs ]; do
      wait -n
    done
    simulate "$state" "$args" &
  done
done
wait
echo "Ran ${#states[@]} states of ${#runs[@]} runs in $((SECONDS - start)) s, $jobs at a time"

# A run passes when its last line, before the simulator's own closing lines, is BENCH PASS,
# with no BENCH FAIL, error, fatal or failed assertion and a clean exit in time
judge() {
  local log=$1 status
  status=$(cat "${log%.log}.status" 2>/dev/null || echo none)
  [ "$status" = 124 ] && { echo "time-out after $run_timeout s"; return; }
  [ "$status" = 0 ] || { echo "exit status $status"; return; }
  [ -s "$log" ] || { echo "no output"; return; }
  grep -q "BENCH FAIL" "$log" && { echo "BENCH FAIL"; return; }
  grep -Eq "^%(Error|Fatal)" "$log" && { echo "$(grep -Em1 "^%(Error|Fatal)" "$log" | cut -c1-120)"; return; }
  [ "$(grep -v "^- " "$log" | tail -1)" = "BENCH PASS" ] || { echo "last line is not BENCH PASS"; return; }
  echo pass
}

total_failed=0
fills=""
for state in "${states[@]}"; do
  passed=0
  failed=()
  for args in "${runs[@]}"; do
    run=$(run_name "$args")
    log=$work/runs/$state/$run.log
    verdict=$(judge "$log")
    # Every random state must fill the same memories
    if [ "$verdict" = pass ] && [ "${state#seed}" != "$state" ]; then
      count=$(grep -c "^SRAM FILL " "$log")
      if [ "$count" -eq 0 ]; then
        verdict="no SRAM was filled"
      elif [ -z "$fills" ]; then
        fills=$count
      elif [ "$count" != "$fills" ]; then
        verdict="$count SRAMs filled, $fills in other runs"
      fi
    fi
    if [ "$verdict" = pass ]; then
      passed=$((passed + 1))
    else
      failed+=("$run ($verdict)")
    fi
  done
  total_failed=$((total_failed + ${#failed[@]}))
  if [ ${#failed[@]} -eq 0 ]; then
    echo "PASS $state: ${#runs[@]} of ${#runs[@]} runs"
  else
    printf -v list '%s; ' "${failed[@]}"
    echo "FAIL $state: $passed of ${#runs[@]} runs, failed ${list%; } in $work/runs/$state"
  fi
done

[ $total_failed -eq 0 ] || fail "$total_failed of $((${#states[@]} * ${#runs[@]})) runs failed"
echo "PASS initial states: ${#runs[@]} runs from zeros, ones and $random_states random states, $fills SRAMs filled in each random run"
