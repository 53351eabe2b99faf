#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

PAIR=${PAIR:-scripts/cfr_threshold_pair.sv}
RTL=${RTL:-rtl}
OUT=${OUT:-build/checks/threshold}
mkdir -p "$OUT"

fail() {
  echo "FAIL threshold response: $*"
  exit 1
}

for tool in sby yosys yosys-smtbmc; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -f "$PAIR" ] || fail "no file $PAIR"
for file in cfr_hb1_csa.sv cfr_rgm_monitor.sv cfr_regrowth.sv cfr_threshold.sv; do
  [ -f "$RTL/$file" ] || fail "no file $RTL/$file"
done

# The RTL goes through read_slang, the property through Yosys' own reader, which knows $past.
cat > "$OUT/threshold.sby" <<SBY
[tasks]
prove
cover

[options]
prove: mode prove
prove: depth 8
cover: mode cover
cover: depth 12

[engines]
smtbmc yices

[script]
read_slang cfr_hb1_csa.sv cfr_rgm_monitor.sv cfr_regrowth.sv cfr_threshold.sv $(basename "$PAIR")
read_verilog -sv -formal threshold_response.sv
prep -top threshold_response

[files]
$RTL/cfr_hb1_csa.sv
$RTL/cfr_rgm_monitor.sv
$RTL/cfr_regrowth.sv
$RTL/cfr_threshold.sv
$PAIR
scripts/threshold_response.sv
SBY

rm -rf "$OUT/threshold_prove" "$OUT/threshold_cover"
timeout 600 sby -f "$OUT/threshold.sby" prove > "$OUT/prove.log" 2>&1
prove=$?
timeout 600 sby -f "$OUT/threshold.sby" cover > "$OUT/cover.log" 2>&1
cover=$?
grep -E "failed assertion|successful proof|DONE" "$OUT/prove.log" | sed 's/^SBY *[0-9:]* //'
grep -E "DONE" "$OUT/cover.log" | sed 's/^SBY *[0-9:]* //'

grep -q "DONE (PASS, rc=0)" "$OUT/cover.log" || fail "a response could not be covered (sby status $cover)"
grep -q "DONE (PASS, rc=0)" "$OUT/prove.log" || fail "the proof did not pass (sby status $prove)"
echo "PASS threshold response: a peak at either HB2 output tightens its threshold exactly 4 cycles later, at most 8 allowed; proved by induction for components in steps of 1024"
