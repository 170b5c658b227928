#!/usr/bin/env bash
# Four-state reset simulation in Icarus: no control output of rxfe is unknown after reset.
# Usage: scripts/fourstate.sh [design files...]   (default: the RTL of design.json and the macro models)
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/fourstate
mkdir -p "$out"

if [ "$#" -gt 0 ]; then
  files=("$@")
else
  mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  files+=(macros/*.v)
fi

# Kit cells that the RTL instantiates (the clock gate) come from the kit's own models
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
[ -f "$cells" ] || { echo "FOURSTATE FAIL: missing $cells"; exit 1; }

iverilog -g2012 -o "$out/sim" -s rxfe_reset_tb "${files[@]}" "$cells" tb/rxfe_reset_tb.sv > "$out/build.log" 2>&1 || {
  cat "$out/build.log"; echo "FOURSTATE FAIL: build"; exit 1; }
vvp -n "$out/sim" > "$out/run.log" 2>&1 || true
cat "$out/run.log"
grep -q "^FOURSTATE PASS" "$out/run.log"
