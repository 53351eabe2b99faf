#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

OUT=${OUT:-build/checks/stage_slack}
FLOW=${FLOW:-build/flow}
SIGNOFF=${SIGNOFF:-build/signoff/full}
mkdir -p "$OUT"

fail() {
  echo "FAIL stage slack: $*"
  exit 1
}

command -v openroad > /dev/null || fail "openroad not found"

# DATABASE AND PARASITICS
# The routed database with sign-off's extracted SPEF at the slow corner when
# they exist, else the placed database with estimated wires.
if [ -z "${CHECK_DB:-}" ]; then
  CHECK_DB=$FLOW/final/final.odb
  [ -f "$CHECK_DB" ] || CHECK_DB=$FLOW/detail_place/detail_place.odb
fi
[ -f "$CHECK_DB" ] || fail "no database $CHECK_DB"
if [ -z "${CHECK_SPEF+set}" ]; then
  CHECK_SPEF=
  if [ "$CHECK_DB" = "$FLOW/final/final.odb" ]; then
    spefs=("$SIGNOFF"/parasitics/*.spef)
    slow=("$SIGNOFF"/parasitics/*[Ss][Ss]*.spef "$SIGNOFF"/parasitics/*slow*.spef)
    for file in "${slow[@]}"; do
      [ -f "$file" ] && { CHECK_SPEF=$file; break; }
    done
    [ -z "$CHECK_SPEF" ] && [ ${#spefs[@]} -eq 1 ] && [ -f "${spefs[0]}" ] && CHECK_SPEF=${spefs[0]}
    [ -z "$CHECK_SPEF" ] && [ -f "$FLOW/final/final.spef" ] && CHECK_SPEF=$FLOW/final/final.spef
    [ -n "$CHECK_SPEF" ] || fail "the routed database has no SPEF"
  fi
fi
[ -z "$CHECK_SPEF" ] || [ -f "$CHECK_SPEF" ] || fail "no parasitics $CHECK_SPEF"

CHECK_DB=$CHECK_DB CHECK_SPEF=$CHECK_SPEF timeout 1200 \
  openroad -no_init -no_splash -exit -threads 2 scripts/stage_slack.tcl > "$OUT/stage_slack.log" 2>&1
status=$?
sed -n '/^Setup slack by stage/,$p' "$OUT/stage_slack.log"
[ $status -eq 0 ] || { grep -q "^FAIL" "$OUT/stage_slack.log" || { tail -5 "$OUT/stage_slack.log"; fail "openroad ended with status $status"; }; exit 1; }
grep -q "^PASS stage slack" "$OUT/stage_slack.log" || fail "no verdict in $OUT/stage_slack.log"
