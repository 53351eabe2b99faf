#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

OUT=${OUT:-build/checks/reset_x}
RTL=${RTL:-rtl}
MODELS=${MODELS:-tb/models}
mkdir -p "$OUT"

fail() {
  echo "FAIL reset X: $*"
  exit 1
}

for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -f "$RTL/cfr_coeff_pkg.sv" ] || fail "no RTL in $RTL"
compgen -G "$MODELS/*.v" > /dev/null || fail "no models in $MODELS"

# SOURCES
# Icarus 13 rejects the unpacked array parameters of cfr_coeff_pkg, so the RTL
# is simulated from a copy in which each table is a function with the same
# values. A file in OVERRIDE replaces the RTL file of its name.
rm -rf "$OUT/rtl"
python3 scripts/icarus_rtl.py "$OUT/rtl" "$RTL"/*.sv || fail "could not copy the RTL for Icarus"
if [ -n "${OVERRIDE:-}" ]; then
  cp "$OVERRIDE"/*.sv "$OUT/rtl/" || fail "no files in $OVERRIDE"
fi
sources=("$OUT/rtl/cfr_coeff_pkg.sv")
for file in "$OUT"/rtl/*.sv; do
  [ "$file" = "$OUT/rtl/cfr_coeff_pkg.sv" ] || sources+=("$file")
done

# SIMULATION
iverilog -g2012 -o "$OUT/reset_x.vvp" -s reset_x_tb scripts/reset_x_tb.sv "${sources[@]}" \
  "$MODELS"/*.v > "$OUT/compile.log" 2>&1 || { head -20 "$OUT/compile.log"; fail "iverilog could not build the bench"; }
timeout 600 vvp -n "$OUT/reset_x.vvp" > "$OUT/simulation.log" 2>&1
status=$?
grep -E "^(dac_valid|apb_|PASS|FAIL)" "$OUT/simulation.log" | head -12
[ $status -eq 0 ] || fail "simulation ended with status $status"
grep -q "^PASS reset X" "$OUT/simulation.log" || fail "no pass from the simulation"
