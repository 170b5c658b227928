#!/usr/bin/env bash
# Sequential equivalence of rxfe_hb2 and a copy with one mutant, from a start of zeros.
# usage: scripts/hb2_equiv.sh MUTANT [VERILOG_DEFINE ...]
set -euo pipefail
cd "$(dirname "$0")/.."

name=$1
shift
cases=tests/cases/mutants
work=build/mutants/equiv/$name${1:+_$(echo "$*" | tr -c 'A-Za-z0-9\n' '_')}
rm -rf "$work"
mkdir -p "$work/rtl"

# Both copies get the kit clock gates as register enables (enable or test enable), which is what the
# gate does on an ideal clock, so the proof counts core cycles and not clock phases
mkdir -p "$work/gold"
python3 $cases/gates_as_enables.py rtl/rxfe_hb2.sv > "$work/gold/rxfe_hb2.sv"
cp rtl/rxfe_hb2.sv "$work/rtl/rxfe_hb2.sv"
patch -s -d "$work" -p1 < "$cases/$name.patch"
python3 $cases/gates_as_enables.py "$work/rtl/rxfe_hb2.sv" | sed 's/^module rxfe_hb2 (/module rxfe_hb2_mutant (/' > "$work/mutant.sv"

# With JOB_EQUAL the mutant's captured job register is replaced by an input from the unmutated copy
if [[ " $* " == *" JOB_EQUAL "* ]]; then
  python3 - "$work/mutant.sv" <<'PYTHON'
import sys
path = sys.argv[1]
text = open(path).read()
edits = [("    if (stage[0])\n      capture_job <= job;\n", ""),
         ("  output logic [15:0] hb_q\n);", "  output logic [15:0] hb_q,\n  input  logic [6:0]  captured_job\n);"),
         ("  job_t        output_job;\n", "  job_t        output_job;\n\n  assign capture_job = captured_job;\n")]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"{path}: cannot replace the captured job")
    text = text.replace(old, new)
open(path, "w").write(text)
PYTHON
fi

defines=""
for define in "$@"; do
  defines="$defines -D$define"
done

cat > "$work/miter.ys" <<YOSYS
read_slang --top hb2_miter --single-unit --ignore-timing --ignore-assertions $defines \\
  rtl/rxfe_hb_sum.sv rtl/rxfe_hb_product.sv $work/gold/rxfe_hb2.sv $work/mutant.sv $cases/hb2_miter.sv
prep -flatten -top hb2_miter
check -assert
zinit -all
techmap
aigmap
opt -fast
stat
write_aiger -zinit $work/miter.aig
YOSYS

yosys -m slang -q -l "$work/yosys.log" "$work/miter.ys" > /dev/null 2>&1 || { tail -n 5 "$work/yosys.log"; echo "EQUIV UNDECIDED: $name, yosys failed"; exit 2; }

# A short BMC first, since dprove's own one stops at 8 cycles and an HB2 job reaches the outputs 15 cycles on.
# dprove then reduces the miter by signal correspondence and runs PDR on what is left.
status=0
(cd "$work" && ulimit -v 6000000 && timeout 300 yosys-abc -c "read_aiger miter.aig; strash; bmc3 -F 18 -T 30" > bmc.log 2>&1) || status=$?
if grep -q "was asserted in frame" "$work/bmc.log"; then
  grep "was asserted in frame" "$work/bmc.log"
  echo "EQUIV DIFFERS: $name ($*)"
  exit 1
fi
if [ "$status" -ne 0 ]; then
  echo "EQUIV UNDECIDED: $name ($*), bmc3 exit $status"
  exit 2
fi

(cd "$work" && ulimit -v 6000000 && timeout 600 yosys-abc -c "read_aiger miter.aig; strash; &get; &lcorr; &scl; &scorr; &put; dprove -r -m -j -F 40 -A 8 -E 500" > abc.log 2>&1) || status=$?
tail -n 3 "$work/abc.log"

if [ "$status" -ne 0 ]; then
  echo "EQUIV UNDECIDED: $name ($*), abc exit $status"
  exit 2
fi
if grep -q -E "^(Networks are equivalent|UNSATISFIABLE)" "$work/abc.log"; then
  echo "EQUIV PROVED: $name ($*)"
  exit 0
fi
if grep -q -i -E "NOT EQUIVALENT|was asserted in frame" "$work/abc.log"; then
  echo "EQUIV DIFFERS: $name ($*)"
  exit 1
fi
echo "EQUIV UNDECIDED: $name ($*)"
exit 2
