"""Prints an RTL file with every rxfe_clock_gate turned into a register enable.

A gated process "always_ff @(posedge G)" whose gate drives G from clk, enable E and test enable T becomes
"always_ff @(posedge clk) if ((E) | (T))", and the gate instance goes.
"""
import re
import sys

text = open(sys.argv[1]).read()
gate = re.compile(r"rxfe_clock_gate\s+\w+\s*\(\s*\.clk\s*\((\w+)\),\s*\.enable\s*\((.+?)\),\s*"
                  r"\.test_mode\s*\((\w+)\),\s*\.gated_clk\s*\((\w+)\)\s*\);", re.S)
gates = {found[3]: found for found in gate.findall(text)}
if not gates:
    sys.exit(f"{sys.argv[1]}: no clock gate found")
text = gate.sub("", text)
for gated, (clock, enable, test, _) in gates.items():
    process = re.compile(r"always_ff @\(posedge " + gated + r"\)")
    if not process.search(text):
        sys.exit(f"{sys.argv[1]}: nothing is clocked by {gated}")
    text = process.sub(f"always_ff @(posedge {clock}) if (({enable}) | ({test}))", text)
    text = re.sub(r"\blogic\s+" + gated + r"\s*;", "", text)
sys.stdout.write(text)
