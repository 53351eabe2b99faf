#!/usr/bin/env bash
set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/unit_hist}
RTL=${RTL:-rtl}
SEED=${SEED:-1}
BAD=${BAD:-0}
if [ "${1:-}" = --bad ]; then
  BAD=1
fi
mkdir -p "$BUILD"
cd "$ROOT"

MODELS="tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeregfile_128x64.v tb/models/fakeregfile_64x64.v"
BENCH=tb/unit/histograms/tb_hist_gating.sv
TESTS="swap_in_flight read_after_swap read_after_reset reset_mid_window scan_shift"

# Icarus runs two lanes of about a million cycles each
ICARUS_LANES=("swap_in_flight read_after_reset scan_shift" "read_after_swap reset_mid_window")
declare -A VERILATOR_ARGS=(
  [swap_in_flight]="+windows=2"
  [read_after_swap]="+windows=4"
  [read_after_reset]=""
  [reset_mid_window]="+windows=2"
  [scan_shift]=""
)
declare -A ICARUS_ARGS=(
  [swap_in_flight]="+windows=2"
  [read_after_swap]="+windows=2"
  [read_after_reset]=""
  [reset_mid_window]="+windows=1"
  [scan_shift]=""
)
declare -A BAD_REASON=(
  [late_enable]="on an edge its gate blocked"
  [tied_enable]="edge passed without ren or wen"
)

for tool in verilator iverilog vvp sed; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL $tool not found"
    exit 1
  fi
done

hist_sources() {
  echo "$RTL/cfr_clock_gate.sv $RTL/cfr_hist_ram.sv $1 $RTL/cfr_hist_window.sv $RTL/cfr_histograms.sv $MODELS $BENCH"
}

# BUILD
build_verilator() {
  local dir=$1
  local hist=$2
  verilator --binary --timing -j 2 --timescale 1ns/1ps -O2 -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --top-module tb_hist_gating -Mdir "$dir/vl" $(hist_sources "$hist") >"$dir/verilator.build.log" 2>&1
}

build_icarus() {
  local dir=$1
  local hist=$2
  iverilog -g2012 -o "$dir/tb_hist_gating.ivl" $(hist_sources "$hist") >"$dir/icarus.build.log" 2>&1
}

# RUN
# Writes pass, fail (the bench reported a miss) or error (no verdict) to
# $log.status.
run_test() {
  local dir=$1
  local sim=$2
  local test=$3
  local log=$dir/$test.$sim.log
  local rc=0
  if [ "$sim" = verilator ]; then
    timeout 600 "$dir/vl/Vtb_hist_gating" +verilator+rand+reset+2 +verilator+seed+"$SEED" +seed="$SEED" \
      +test="$test" ${VERILATOR_ARGS[$test]} >"$log" 2>&1 || rc=$?
  else
    timeout 1200 vvp -n "$dir/tb_hist_gating.ivl" +seed="$SEED" +test="$test" ${ICARUS_ARGS[$test]} >"$log" 2>&1 || rc=$?
  fi
  if [ $rc -ne 0 ]; then
    echo error >"$log.status"
  elif grep -q "^PASS tb_hist_gating $test\$" "$log" && ! grep -q "^FAIL" "$log"; then
    echo pass >"$log.status"
  elif grep -q "^FAIL tb_hist_gating $test" "$log"; then
    echo fail >"$log.status"
  else
    echo error >"$log.status"
  fi
}

run_icarus_lanes() {
  local dir=$1
  for lane in "${ICARUS_LANES[@]}"; do
    (
      for test in $lane; do
        run_test "$dir" icarus "$test"
      done
    ) &
  done
  wait
}

# Runs every test under both simulators with the given copy of cfr_hist.sv
# and prints one line per run.
run_all() {
  local dir=$1
  local hist=$2
  local start
  rm -f "$dir"/*.status
  start=$SECONDS
  if ! build_verilator "$dir" "$hist"; then
    echo "FAIL verilator build, see $dir/verilator.build.log"
    return 1
  fi
  for test in $TESTS; do
    run_test "$dir" verilator "$test"
  done
  echo "INFO verilator: $((SECONDS - start)) s with the build"
  start=$SECONDS
  if ! build_icarus "$dir" "$hist"; then
    echo "FAIL icarus build, see $dir/icarus.build.log"
    return 1
  fi
  run_icarus_lanes "$dir"
  echo "INFO icarus: $((SECONDS - start)) s in two lanes"
  for sim in verilator icarus; do
    for test in $TESTS; do
      echo "$(cat "$dir/$test.$sim.log.status" 2>/dev/null || echo error) $test $sim"
    done
  done
}

# NORMAL RUN
if [ "$BAD" -eq 0 ]; then
  dir=$BUILD/good
  mkdir -p "$dir"
  failed=0
  results=$(run_all "$dir" "$RTL/cfr_hist.sv") || failed=1
  while read -r status test sim; do
    case $status in
      pass) echo "PASS $test ($sim)" ;;
      fail) echo "FAIL $test ($sim), see $dir/$test.$sim.log"; failed=1 ;;
      error) echo "FAIL $test ($sim) gave no verdict (crash or time-out), see $dir/$test.$sim.log"; failed=1 ;;
      INFO) echo "INFO $test $sim" ;;
      *) echo "$status $test $sim"; failed=1 ;;
    esac
  done <<<"$results"
  if [ $failed -eq 0 ]; then
    echo "PASS tb_hist_gating"
  fi
  exit $failed
fi

# BAD CASES
# Each altered copy must make every test fail for the expected reason.
failed=0
for script in tests/cases/hist_gating_bad/*.sed; do
  mutant=$(basename "$script" .sed)
  dir=$BUILD/bad_$mutant
  mkdir -p "$dir"
  sed -f "$script" "$RTL/cfr_hist.sv" >"$dir/cfr_hist.sv"
  if cmp -s "$RTL/cfr_hist.sv" "$dir/cfr_hist.sv"; then
    echo "FAIL bad case $mutant: $script no longer changes $RTL/cfr_hist.sv"
    failed=1
    continue
  fi
  reason=${BAD_REASON[$mutant]:-}
  if [ -z "$reason" ]; then
    echo "FAIL bad case $mutant: no expected reason"
    failed=1
    continue
  fi
  results=$(run_all "$dir" "$dir/cfr_hist.sv") || failed=1
  while read -r status test sim; do
    case $status in
      fail)
        if grep -q "$reason" "$dir/$test.$sim.log"; then
          echo "INFO bad case $mutant refused by $test ($sim)"
        else
          echo "FAIL bad case $mutant: $test ($sim) failed without \"$reason\", see $dir/$test.$sim.log"
          failed=1
        fi
        ;;
      pass) echo "FAIL bad case $mutant passed $test ($sim)"; failed=1 ;;
      error) echo "FAIL bad case $mutant: $test ($sim) gave no verdict, see $dir/$test.$sim.log"; failed=1 ;;
      INFO) echo "INFO $mutant $test $sim" ;;
      *) echo "$status $test $sim"; failed=1 ;;
    esac
  done <<<"$results"
done
if [ $failed -eq 0 ]; then
  echo "PASS bad case refused"
fi
exit $failed
