#!/usr/bin/env bash
# Four-state Icarus run of the top: no control output unknown after reset.
set -euo pipefail
cd "$(dirname "$0")/.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

out=build/checks/reset_x
mkdir -p "$out"
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

iverilog -g2012 -o "$out/sim" -s reset_xcheck_tb \
  tb/models/fakeram_256x64.v tb/models/fakeram7_64x256.v "$stdcell" \
  $rtl tb/reset_xcheck_tb.sv > "$out/compile.log" 2>&1 || {
  cat "$out/compile.log"
  echo "RESET XCHECK FAIL: compile"
  exit 1
}
vvp -n "$out/sim" > "$out/run.log" 2>&1 || true
tail -5 "$out/run.log"
grep -q "^RESET XCHECK PASS" "$out/run.log"
