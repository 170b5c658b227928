#!/usr/bin/env bash
# Four-state reset simulation in Icarus: no control output of rxfe is unknown after reset.
# Usage: scripts/fourstate.sh [design files...]   (default: the RTL of design.json)
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/fourstate
mkdir -p "$out"

if [ "$#" -gt 0 ]; then
  files=("$@")
else
  mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
fi

cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
[ -f "$cells" ] || { echo "FOURSTATE FAIL: missing $cells"; exit 1; }

# Icarus reads too little SystemVerilog for the RTL, so Yosys elaborates it first. Its processes
# become plain registers and ?: muxes, which spread X at least as far as the RTL's if statements.
cat > "$out/blackboxes.v" <<'VERILOG'
(* blackbox *) module ICGx1_ASAP7_75t_R(input CLK, input ENA, input SE, output GCLK); endmodule
(* blackbox *) module fakeregfile_64x64(input rclk, input ren_in, input [5:0] raddr_in, output [63:0] rdata_out, input wclk, input wen_in, input [5:0] waddr_in, input [63:0] wdata_in, input [63:0] wmask_in); endmodule
(* blackbox *) module fakeregfile_128x64(input rclk, input ren_in, input [6:0] raddr_in, output [63:0] rdata_out, input wclk, input wen_in, input [6:0] waddr_in, input [63:0] wdata_in, input [63:0] wmask_in); endmodule
(* blackbox *) module fakeram_256x128(input clk, input ce_in, input we_in, input [7:0] addr_in, input [127:0] wd_in, output [127:0] rd_out); endmodule
VERILOG
yosys -q -l "$out/yosys.log" -p "read_verilog -sv $out/blackboxes.v; read_slang ${files[*]}; hierarchy -top rxfe; proc; chformal -remove; bwmuxmap; opt_clean; write_verilog -noattr $out/rxfe_elab.v" > /dev/null 2>&1 || {
  tail -5 "$out/yosys.log"; echo "FOURSTATE FAIL: elaboration"; exit 1; }

# Macro models are ours, the clock gate is the kit's own model
iverilog -g2012 -o "$out/sim" -s rxfe_reset_tb "$out/rxfe_elab.v" macros/*.v "$cells" tb/rxfe_reset_tb.sv > "$out/build.log" 2>&1 || {
  grep -v "sorry: ifnone" "$out/build.log" | head -20; echo "FOURSTATE FAIL: build"; exit 1; }
vvp -n "$out/sim" > "$out/run.log" 2>&1 || true
cat "$out/run.log"
grep -q "^FOURSTATE PASS" "$out/run.log"
