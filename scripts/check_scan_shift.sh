#!/usr/bin/env bash
# Scan shift simulation through every chain of a level's netlist.
# Usage: check_scan_shift.sh LEVEL DATABASE CHAIN_LIST
set -euo pipefail
cd "$(dirname "$0")/.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

level=$1
database=$2
chain_list=$3
out=build/checks/scan_$level
mkdir -p "$out"

# Netlist without physical-only cells, every flavour mapped to the kit's RVT models
cat > "$out/write.tcl" <<TCL
read_db $database
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/netlist_raw.v
TCL
openroad -exit -no_init "$out/write.tcl" > "$out/write.log" 2>&1
sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' "$out/netlist_raw.v" > "$out/netlist.v"

chains=$(awk '{print $1}' "$chain_list" | sort -n | tail -1)
chains=$((chains + 1))
plusargs=""
for chain in $(seq 0 $((chains - 1))); do
  length=$(awk -v c="$chain" '$1 == c' "$chain_list" | wc -l)
  plusargs="$plusargs +len$chain=$length"
done

# The top's chain 34 shifts on axil_clk
extra=""
register_chain=""
if [ "$level" = "armyworm_me" ]; then
  extra=".axil_clk(clk),"
  register_chain="-DSCAN_REGISTER_CHAIN=34"
fi

stdcells=$(ls $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
iverilog -g2012 -o "$out/sim" -s scan_shift_tb \
  -DSCAN_TOP="$level" -DSCAN_CHAINS="$chains" -DSCAN_EXTRA_PORTS="$extra" $register_chain \
  $stdcells tb/models/fakeram_256x64.v tb/models/fakeram7_64x256.v \
  "$out/netlist.v" tb/scan_shift_tb.sv > "$out/compile.log" 2>&1 || {
  tail -20 "$out/compile.log"
  echo "SCAN SHIFT FAIL: compile"
  exit 1
}
vvp -n "$out/sim" $plusargs > "$out/run.log" 2>&1 || true
tail -3 "$out/run.log"
grep -q "^SCAN SHIFT PASS" "$out/run.log"
