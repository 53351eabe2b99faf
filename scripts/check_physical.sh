#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

OUT=${OUT:-build/checks/physical}
FLOW=${FLOW:-build/flow}
FLOORPLAN=${FLOORPLAN:-$FLOW/floorplan/floorplan.odb}
if [ -z "${LAYOUT:-}" ]; then
  LAYOUT=$FLOW/final/final.odb
  [ -f "$LAYOUT" ] || LAYOUT=$FLOW/detail_place/detail_place.odb
fi
mkdir -p "$OUT"

command -v openroad > /dev/null || { echo "FAIL physical: openroad not found"; exit 1; }

failed=0
for stage in floorplan layout; do
  input=$FLOORPLAN
  [ $stage = layout ] && input=$LAYOUT
  CHECK_STAGE=$stage CHECK_INPUT=$input timeout 600 openroad -no_init -no_splash -exit scripts/check_physical.tcl \
    > "$OUT/$stage.rpt" 2>&1
  status=$?
  grep -E "^(PASS|FAIL)" "$OUT/$stage.rpt"
  if [ $status -ne 0 ] || ! grep -q "^PASS $stage:" "$OUT/$stage.rpt"; then
    grep -q "^FAIL $stage:" "$OUT/$stage.rpt" || { tail -5 "$OUT/$stage.rpt"; echo "FAIL $stage: openroad ended with status $status"; }
    failed=1
  fi
done
if [ $failed -ne 0 ]; then
  echo "FAIL physical"
  exit 1
fi
echo "PASS physical: floorplan $FLOORPLAN, layout $LAYOUT"
