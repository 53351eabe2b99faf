#!/usr/bin/env bash
# Each round extracts the routed ECO and repairs it on those parasitics. The
# rounds end when one repairs nothing.
set -euo pipefail

start=$1
out=$2
rounds=${ECO_ROUNDS:-3}
db=$start/eco.odb
mkdir -p "$out"

for round in $(seq 1 "$rounds"); do
  echo "== ECO repair round $round"
  spef=$out/round$round.spef
  DB_IN=$db SPEF_OUT=$spef $OPENROAD flow/extract.tcl
  ECO_ROUND=$round DB_IN=$db SPEF_IN=$spef START_CELLS=$start/start_cells.txt DB_OUT=$out/round$round.odb \
    $OPENROAD eco/peak_irq/repair.tcl
  if [ ! -f "$out/round$round.odb" ]; then
    break
  fi
  db=$out/round$round.odb
  if [ "$round" -eq "$rounds" ]; then
    echo "ECO: repairs still made in round $rounds, the last allowed"
  fi
done

cp "$db" "$out/eco.odb"
