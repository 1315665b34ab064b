#!/usr/bin/env bash
# Top-level smoke bench under Verilator; arguments are passed on as plusargs
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${SMOKE_BUILD:-$root/build/top/smoke}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Lanes come from rtl/ with our own SRAM models unless LANE_SOURCES names a stand-in.
lane_sources=${LANE_SOURCES:-"$root/tb/models/fakeram_256x128.v $root/tb/models/fakeram_256x64.v"}

for file in "$cells" $lane_sources; do
  if [ ! -f "$file" ]; then
    echo "SMOKE FAIL: missing input $file"
    exit 1
  fi
done

mkdir -p "$build"
rtl_sources=$(ls "$root"/rtl/*.sv)
if [ -n "${LANE_SOURCES:-}" ]; then
  rtl_sources=$(ls "$root"/rtl/*.sv | grep -v -e '/pcu_lane' -e '_bank.sv' || true)
fi

timeout 900 verilator --binary --timing -j 2 --timescale 1ps/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module pcu_top_smoke -Mdir "$build" -o smoke \
  "$root/tests/top/pcu_top_smoke.sv" $rtl_sources $lane_sources "$cells" \
  > "$build/verilator.log" 2>&1 || { tail -20 "$build/verilator.log"; echo "SMOKE FAIL: build"; exit 1; }

status=0
timeout 600 "$build/smoke" "$@" | tee "$build/smoke.log" || status=$?
if [ "$status" -ne 0 ] || ! grep "^SMOKE" "$build/smoke.log" | tail -1 | grep -q "^SMOKE PASS$"; then
  echo "SMOKE FAIL: simulation exit status $status, see $build/smoke.log"
  exit 1
fi
