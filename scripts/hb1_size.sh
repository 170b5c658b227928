#!/usr/bin/env bash
# Synthesizes rxfe with HB1_TAPS set to $1 in a folder of its own and counts its cells with signoff's size check.
# Usage: scripts/hb1_size.sh TAPS [THREADS]
set -euo pipefail
cd "$(dirname "$0")/.."

taps=$1
threads=${2:-2}
out=build/size/hb1_$taps
mkdir -p "$out"

# The package with the tap count changed, and the rest of the RTL as it stands
sed -E "s/(localparam int HB1_TAPS = )[0-9]+;/\1$taps;/" rtl/rxfe_pkg.sv > "$out/rxfe_pkg.sv"
grep -q "HB1_TAPS = $taps;" "$out/rxfe_pkg.sv"
files="$PWD/$out/rxfe_pkg.sv $(ls "$PWD"/rtl/*.sv | grep -v '/rxfe_pkg.sv$' | tr '\n' ' ')"

make --no-print-directory -f "${FLOW_HOME:-/opt/orfs/flow}/Makefile" DESIGN_CONFIG="$PWD/flow/config.mk" WORK_HOME="$PWD/$out/orfs" \
  VERILOG_FILES="$files" DONT_USE_CELLS="DFFHQx4_ASAP7_75t_* SDF* ICG*" NUM_CORES="$threads" \
  "$PWD/$out/orfs/results/asap7/rxfe/base/1_2_yosys.v" > "$out/synth.log" 2>&1
cp "$out/orfs/results/asap7/rxfe/base/1_2_yosys.v" "$out/1_synth.v"

signoff run signoff/rxfe.toml --only size -D netlist_dir="size/hb1_$taps" --out "build/signoff/size_$taps" -v > "$out/size.log" 2>&1 || true
grep -E "logic_cells|synth_cells|SIGNOFF" "$out/size.log" | sed "s/^/HB1_TAPS=$taps /"
