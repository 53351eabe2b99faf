#!/usr/bin/env bash
set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/control/unit}
SEED=${SEED:-1}
mkdir -p "$BUILD"
cd "$ROOT"

MODELS="tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeregfile_128x64.v tb/models/fakeregfile_64x64.v"
WRAPPERS="rtl/cfr_clock_gate.sv rtl/cfr_sync.sv rtl/cfr_reset_sync.sv"
HIST="rtl/cfr_clock_gate.sv rtl/cfr_hist_ram.sv rtl/cfr_hist.sv rtl/cfr_hist_window.sv rtl/cfr_histograms.sv"
APB="rtl/cfr_apb_bridge.sv rtl/cfr_regs.sv"

declare -A SOURCES=(
  [tb_wrappers]="$WRAPPERS $MODELS tb/unit/control/tb_wrappers.sv"
  [tb_histograms]="$HIST $MODELS tb/unit/control/tb_histograms.sv"
  [tb_apb]="rtl/cfr_sync.sv rtl/cfr_reset_sync.sv $APB tb/unit/control/tb_apb.sv"
)
declare -A VERILATOR_ARGS=(
  [tb_wrappers]=""
  [tb_histograms]="+pre_windows=6 +post_windows=12"
  [tb_apb]="+phases=24"
)
declare -A ICARUS_ARGS=(
  [tb_wrappers]=""
  [tb_histograms]="+pre_windows=1 +post_windows=1"
  [tb_apb]="+phases=12"
)

failed=0

for tool in verilator iverilog vvp; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL $tool not found"
    failed=1
  fi
done

run_bench() {
  local sim=$1
  local bench=$2
  local log=$BUILD/$bench.$sim.log
  local status=0
  if [ "$sim" = verilator ]; then
    verilator --binary --timing -j 2 --timescale 1ns/1ps -O2 -Wno-fatal -Wno-lint -Wno-style \
      --x-initial unique --top-module "$bench" -Mdir "$BUILD/$bench.vl" ${SOURCES[$bench]} >"$log" 2>&1 || status=1
    if [ $status -eq 0 ]; then
      timeout 1800 "$BUILD/$bench.vl/V$bench" +verilator+rand+reset+2 +verilator+seed+"$SEED" ${VERILATOR_ARGS[$bench]} >>"$log" 2>&1 || status=1
    fi
  else
    iverilog -g2012 -o "$BUILD/$bench.ivl" ${SOURCES[$bench]} >"$log" 2>&1 || status=1
    if [ $status -eq 0 ]; then
      timeout 3600 vvp -n "$BUILD/$bench.ivl" ${ICARUS_ARGS[$bench]} >>"$log" 2>&1 || status=1
    fi
  fi
  if [ $status -eq 0 ] && grep -q "^PASS $bench" "$log" && ! grep -q "^FAIL" "$log"; then
    echo "PASS $bench ($sim)"
  else
    echo "FAIL $bench ($sim), see $log"
    failed=1
  fi
}

for bench in tb_wrappers tb_histograms tb_apb; do
  run_bench verilator "$bench"
  run_bench icarus "$bench"
done

exit $failed
