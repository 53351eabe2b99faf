#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

OUT=${OUT:-build/checks/liberty_flat}
VIEWS=${VIEWS:-build/views}
SPEF=${SPEF:-$VIEWS/cutter_cfr.spef}
mkdir -p "$OUT"

fail() {
  echo "FAIL liberty flat: $*"
  exit 1
}

command -v sta > /dev/null || fail "sta not found"
command -v python3 > /dev/null || fail "python3 not found"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for file in "$VIEWS/cutter_cfr.v" "$SPEF" "$VIEWS/cutter_cfr_ss.lib" "$VIEWS/cutter_cfr_ff.lib"; do
  [ -f "$file" ] || fail "no $file"
done

# TOP AROUND THE BLOCK
python3 scripts/liberty_flat_top.py "$VIEWS/cutter_cfr.v" "$OUT/top.v" "$OUT/top.spef" "$OUT/registers.txt" \
  || fail "no top netlist"

# SLACK OF THE TOP REGISTERS
# The model and the flat block at each corner, four sessions side by side
pids=()
for corner in ss ff; do
  for role in model flat; do
    rm -f "$OUT/${role}_$corner.txt"
    ROLE=$role CORNER=$corner VIEWS=$VIEWS SPEF=$SPEF TOP=$OUT/top.v TOP_SPEF=$OUT/top.spef \
      REGISTERS=$OUT/registers.txt TABLE=$OUT/${role}_$corner.txt \
      timeout 900 sta -no_init -exit -threads 1 scripts/liberty_flat.tcl > "$OUT/${role}_$corner.log" 2>&1 &
    pids+=($!)
  done
done
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
if [ $status -ne 0 ]; then
  for log in "$OUT"/*.log; do
    grep -H -E "^Error|error" "$log" | head -3
  done
  fail "a timing session failed"
fi

# COMPARISON
status=0
for corner in ss ff; do
  python3 scripts/liberty_flat.py $corner "$OUT/model_$corner.txt" "$OUT/flat_$corner.txt" \
    "$VIEWS/cutter_cfr_$corner.lib" "$OUT/registers.txt" || status=1
done
exit $status
