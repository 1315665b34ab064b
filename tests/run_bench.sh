#!/usr/bin/env bash
# Builds the top-level testbench once with Verilator and runs every run of it.
set -u
cd "$(dirname "$0")/.."

build=build/bench
kit_cells="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
period_ns=0.919

runs=(
  "+test=workload"
  "+test=workload +case=workload_bright"
  "+test=config"
  "+test=backpressure"
  "+test=frame_errors"
  "+test=idle_wake"
  "+test=mbist"
  "+test=mbist_faults +state_coupling=1 +param_coupling=2"
  "+test=resets"
  "+test=reset_crossings"
  "+test=resets +verilator+rand+reset+2 +verilator+seed+11"
  "+test=long_pulses"
  "+test=snapshot_hold"
)

for run in "${runs[@]}"; do
  name=$(sed -e 's/.*+test=\([a-z_]*\).*/\1/' <<< "$run")
  folder=$(sed -n -e 's/.*+case=\([a-z_]*\).*/\1/p' <<< "$run")
  if [ ! -f "tests/cases/${folder:-$name}/expect.txt" ]; then
    echo "tests/cases/${folder:-$name} is missing; run tests/gen_cases.py"
    exit 1
  fi
done

mkdir -p "$build"
sources=(rtl/*.sv tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v "$kit_cells" tb/pcu_tb.sv)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module pcu_tb --build-jobs 2 \
    -Mdir "$build/obj" -o pcu_tb "${sources[@]}" > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "0 passed, ${#runs[@]} failed (the bench does not build)"
  exit 1
fi

passed=0
failed=0
index=0
for run in "${runs[@]}"; do
  index=$((index + 1))
  log="$build/run_$index.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 "$build/obj/pcu_tb" $run "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  last=$(grep -v -E '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    printf '%-60s %6.1f s  PASS\n' "$run" "$seconds"
  else
    failed=$((failed + 1))
    printf '%-60s %6.1f s  FAIL  %s\n' "$run" "$seconds" "${verdict:-exit status $status, no verdict}"
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
