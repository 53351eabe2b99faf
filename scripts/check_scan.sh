#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

FLOW=${FLOW:-build/flow}
CHAINS=${CHAINS:-$FLOW/scan_stitch/scan_chains.txt}
MODELS=${MODELS:-tb/models}
OUT=${OUT:-build/checks/scan}
KIT=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$OUT"

fail() {
  echo "FAIL scan shift: $*"
  exit 1
}

for tool in iverilog vvp python3 openroad; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -f "$CHAINS" ] || fail "no chain list $CHAINS"
for model in fakeregfile_128x64.v fakeregfile_64x64.v; do
  [ -f "$MODELS/$model" ] || fail "no model $MODELS/$model"
done

# NETLIST
# The routed netlist once the flow has one, else the stitched database's.
if [ -n "${NETLIST:-}" ]; then
  netlist=$NETLIST
elif [ -f "$FLOW/final/final.v" ]; then
  netlist=$FLOW/final/final.v
else
  database=$FLOW/final/final.odb
  [ -f "$database" ] || database=$FLOW/scan_stitch/scan_stitch.odb
  [ -f "$database" ] || fail "no netlist and no database"
  netlist=$OUT/netlist.v
  echo "read_db $database" > "$OUT/write_netlist.tcl"
  echo "write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist" >> "$OUT/write_netlist.tcl"
  openroad -no_init -no_splash -exit "$OUT/write_netlist.tcl" > "$OUT/write_netlist.log" 2>&1 \
    || fail "openroad could not write a netlist from $database"
fi
[ -f "$netlist" ] || fail "no netlist $netlist"
echo "netlist $netlist, chains $CHAINS"

# CELL MODELS
# The kit ships RVT models only, and the other flavours share their function.
cells=()
for flavour in R L SL; do
  model=$OUT/cells_$flavour.v
  cat "$KIT"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$KIT"/asap7sc7p5t_SEQ_RVT_TT_220101.v \
    | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" > "$model" || fail "no cell models in $KIT"
  cells+=("$model")
done

# BENCH
python3 scripts/scan_bench.py "$CHAINS" "$netlist" "$OUT/scan_tb.sv" || exit 1
iverilog -g2012 -o "$OUT/scan_tb.vvp" -s scan_tb "$OUT/scan_tb.sv" "$netlist" "${cells[@]}" \
  "$MODELS/fakeregfile_128x64.v" "$MODELS/fakeregfile_64x64.v" > "$OUT/compile.log" 2>&1 \
  || { grep -v "sorry: ifnone" "$OUT/compile.log" | head -20; fail "iverilog could not build the bench"; }
timeout 1800 vvp -n "$OUT/scan_tb.vvp" > "$OUT/simulation.log" 2>&1
status=$?
grep -E "^(chain|scan_out|PASS|FAIL)" "$OUT/simulation.log" | head -12
[ $status -eq 0 ] || fail "simulation ended with status $status"
grep -q "^PASS scan shift" "$OUT/simulation.log" || fail "no verdict from the simulation"
