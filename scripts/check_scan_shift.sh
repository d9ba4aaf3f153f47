#!/usr/bin/env bash
# Scan shift simulation through every chain of a level's netlist.
# Usage: check_scan_shift.sh LEVEL DATABASE CHAIN_LIST [PARTITION_DATABASE PARTITION_CHAIN_LIST]
set -euo pipefail
cd "$(dirname "$0")/.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

level=$1
database=$2
chain_list=$3

# The top's chains 0 to 31 run through the partitions, so it needs their
# database and chain list too
partition_database=""
partition_chain_list=""
if [ "$level" = "armyworm_me" ]; then
  [ $# -eq 5 ] || fail "the top needs the partition's database and chain list"
  partition_database=$4
  partition_chain_list=$5
fi
for file in "$database" "$chain_list" $partition_database $partition_chain_list; do
  [ -s "$file" ] || fail "$file is missing or empty"
done

out=${SCAN_OUT:-build/checks/scan_$level}
mkdir -p "$out"

# Netlists without physical-only cells, every flavour mapped to the kit's RVT models
netlist() {
  local name=$1
  local source=$2
  cat > "$out/write_$name.tcl" <<TCL
read_db $source
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/${name}_raw.v
TCL
  openroad -exit -no_init "$out/write_$name.tcl" > "$out/write_$name.log" 2>&1 \
    || { tail -5 "$out/write_$name.log"; fail "no netlist from $source"; }
  sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' "$out/${name}_raw.v" > "$out/$name.v"
}

# Chains of a netlist, from the width of its scan_in port
port_chains() {
  sed -nE 's/^ *input +\[([0-9]+):0\] +scan_in;.*/\1/p' "$1" | awk '{print $1 + 1}' | head -1
}

# Flops of one chain in a scan stage's list
listed() {
  awk -v c="$2" '$1 == c' "$1" | wc -l
}

netlist "$level" "$database"
netlists="$out/$level.v"
chains=$(port_chains "$out/$level.v")
[ -n "$chains" ] || fail "$level has no scan_in port"

# Partition netlist, one module for its eight instances
partitions=0
partition_chains=0
if [ -n "$partition_database" ]; then
  netlist search_partition "$partition_database"
  netlists="$netlists $out/search_partition.v"
  partition_chains=$(port_chains "$out/search_partition.v")
  [ -n "$partition_chains" ] || fail "search_partition has no scan_in port"
  partitions=$(grep -cE '^ *search_partition ' "$out/$level.v" || true)
  [ "$partitions" -gt 0 ] || fail "$level holds no partition"
fi

listed_chains=$(awk -v n="$chains" '$1 !~ /^[0-9]+$/ || $1 >= n' "$chain_list" | wc -l)
[ "$listed_chains" -eq 0 ] || fail "$chain_list names chains that $level has no port for"

# Expected lengths. Chain 4p+k of the top is chain k of partition p, so the
# top's flops on a chain, if any, add to the partition's.
plusargs=""
lengths=""
for chain in $(seq 0 $((chains - 1))); do
  length=$(listed "$chain_list" "$chain")
  if [ "$chain" -lt $((partitions * partition_chains)) ]; then
    length=$((length + $(listed "$partition_chain_list" $((chain % partition_chains)))))
  fi
  [ "$length" -gt 0 ] || fail "chain $chain has no flop in the chain lists"
  plusargs="$plusargs +len$chain=$length"
  lengths="$lengths $length"
done
echo "flops on chains 0 to $((chains - 1)):$lengths"

# The top's chain 34 shifts on axil_clk. The top's flow gives scan_en paths
# five capture periods, the partition's eleven core periods.
extra=""
defines="-DSCAN_ENABLE_PERIODS=11"
if [ "$level" = "armyworm_me" ]; then
  extra=".axil_clk(clk),"
  defines="-DSCAN_ENABLE_PERIODS=5 -DSCAN_REGISTER_CHAIN=34"
fi

# Cell models. The kit's models switch a flop's output in the same time step
# as its clock edge, and the clock tree's buffers add no delay either, so where
# a flop's clock passes more tree stages than its predecessor's, the simulation
# can give it the predecessor's new bit. On the final top of 5b042d3 chain 33 read
# 34 bits wrong so; with this copy, which gives every flop and latch output 10 ps
# (the models count in ns), every chain of that netlist shifts right.
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
sed -E 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.01 (\2, \3);/' \
  "$models/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$out/sequential_cells.v"
delayed=$(grep -c 'buf #0.01 (QN\?, ' "$out/sequential_cells.v" || true)
[ "$delayed" -eq 23 ] || fail "$delayed flop and latch outputs delayed in the cell models, 23 expected"
stdcells="$(ls $models/asap7sc7p5t_*.v | grep -v _SEQ_) $out/sequential_cells.v"
iverilog -g2012 -o "$out/sim" -s scan_shift_tb \
  -DSCAN_TOP="$level" -DSCAN_CHAINS="$chains" -DSCAN_EXTRA_PORTS="$extra" $defines \
  $stdcells tb/models/fakeram_256x64.v tb/models/fakeram7_64x256.v \
  $netlists tb/scan_shift_tb.sv > "$out/compile.log" 2>&1 || {
  tail -20 "$out/compile.log"
  fail "compile"
}

started=$SECONDS
vvp -n "$out/sim" $plusargs > "$out/run.log" 2>&1 || true
echo "simulated in $((SECONDS - started)) s"
grep -E "^(SCAN SHIFT|chain [0-9]+ edge)" "$out/run.log" | head -20 || true
grep -q "^SCAN SHIFT PASS" "$out/run.log" || fail "$level, see $out/run.log"
