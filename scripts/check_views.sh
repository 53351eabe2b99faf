#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

OUT=${OUT:-build/checks/views}
VIEWS=${VIEWS:-build/views}
FLOW=${FLOW:-build/flow}
DB=${DB:-$FLOW/final/final.odb}
mkdir -p "$OUT"

fail() {
  echo "FAIL views: $*"
  exit 1
}

command -v openroad > /dev/null || fail "openroad not found"
command -v sta > /dev/null || fail "sta not found"
for file in "$DB" "$VIEWS/cutter_cfr.spef" "$VIEWS/cutter_cfr.v" "$VIEWS/cutter_cfr.lef" "$VIEWS/cutter_cfr_ss.lib" "$VIEWS/cutter_cfr_ff.lib"; do
  [ -f "$file" ] || fail "no $file"
done

# PORT TIMING
# The routed block and each corner's model, four sessions side by side
pids=()
for corner in ss ff; do
  ROLE=block CORNER=$corner THREADS=2 DB_IN=$DB SPEF=$VIEWS/cutter_cfr.spef TABLE=$OUT/block_$corner.txt \
    timeout 900 openroad -no_init -no_splash -exit -threads 2 flow/port_timing.tcl > "$OUT/block_$corner.log" 2>&1 &
  pids+=($!)
  ROLE=model CORNER=$corner LIB=$VIEWS/cutter_cfr_$corner.lib NETLIST=$VIEWS/cutter_cfr.v TABLE=$OUT/model_$corner.txt \
    timeout 900 sta -no_init -exit flow/port_timing.tcl > "$OUT/model_$corner.log" 2>&1 &
  pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
if [ $status -ne 0 ]; then
  for log in "$OUT"/*.log; do
    grep -H -E "Error|error" "$log" | head -3
  done
  fail "a timing session failed"
fi

python3 scripts/check_views.py "$OUT/block_ss.txt" "$OUT/model_ss.txt" "$OUT/block_ff.txt" "$OUT/model_ff.txt" \
  "$VIEWS/cutter_cfr.lef" "$VIEWS/cutter_cfr.v" flow/settings.tcl
