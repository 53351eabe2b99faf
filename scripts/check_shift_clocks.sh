#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

OUT=${OUT:-build/checks/shift_clocks}
FLOW=${FLOW:-build/flow}
CHECK_DB=${CHECK_DB:-$FLOW/final/final.odb}
CHECK_SPEF=${CHECK_SPEF:-$FLOW/final/final.spef}
mkdir -p "$OUT"

fail() {
  echo "FAIL shift clocks: $*"
  exit 1
}

command -v openroad > /dev/null || fail "openroad not found"
[ -f "$CHECK_DB" ] || fail "no database $CHECK_DB"
[ -f "$CHECK_SPEF" ] || fail "no parasitics $CHECK_SPEF"

# One session at SS: whether a pin is clocked or constrained does not
# depend on the corner
CORNER=ss CHECK_DB=$CHECK_DB CHECK_SPEF=$CHECK_SPEF THREADS=${THREADS:-4} timeout 1200 \
  openroad -no_init -no_splash -exit -threads "${THREADS:-4}" scripts/check_shift_clocks.tcl > "$OUT/openroad.log" 2>&1
status=$?
grep -E "^(cut:|register clock pins:|clock gates on scan_en:|without a clock|  no arrival:)" "$OUT/openroad.log"
grep -E "^Error|ERROR" "$OUT/openroad.log" | head -3
[ $status -eq 0 ] || fail "openroad ended with status $status"
grep -q "^end of shift clocks" "$OUT/openroad.log" || fail "the report has no end line"

# RESULT
missing=$(sed -n 's/^without a clock arrival: \([0-9]*\)$/\1/p' "$OUT/openroad.log")
[ -n "$missing" ] || fail "no count of clock arrivals in the report"
unconstrained=$(sed -n 's/.*There \(is\|are\) \([0-9]*\) unconstrained endpoints*\.$/\2/p' "$OUT/openroad.log")
if [ -z "$unconstrained" ]; then
  ! grep -qi "unconstrained" "$OUT/openroad.log" || fail "unparsed line on unconstrained endpoints"
  unconstrained=0
fi
gates=$(sed -n 's/^clock gates on scan_en: \([0-9]*\)$/\1/p' "$OUT/openroad.log")
if [ "$missing" -ne 0 ] || [ "$unconstrained" -ne 0 ]; then
  fail "$missing register clock pins without a clock arrival, $unconstrained unconstrained endpoints in shift"
fi
pins=$(sed -n 's/^register clock pins: \([0-9]*\)$/\1/p' "$OUT/openroad.log")
echo "PASS shift clocks: $pins register clock pins clocked through $gates clock gates, no unconstrained endpoint in shift"
