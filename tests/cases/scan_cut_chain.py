#!/usr/bin/env python3
"""Copy a stitched netlist with one scan chain cut: a flop in the middle gets its SI tied low."""

import re
import sys

netlist, chains, chain_index, output = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]

with open(chains) as handle:
    lines = [line.split() for line in handle if line.strip() and not line.startswith("#")]
flops = next(fields[2:] for fields in lines if int(fields[0]) == chain_index)
victim = flops[len(flops) // 2]

with open(netlist) as handle:
    text = handle.read()
name = re.escape("\\" + victim) + r"\s" if re.search(r"[^\w]", victim) else re.escape(victim) + r"\b"
instance = re.search(r"\s" + name + r"\s*\(", text)
if instance is None:
    sys.exit(f"scan_cut_chain: {victim} not in {netlist}")
pin = re.compile(r"\.SI\([^)]*\)")
cut = pin.search(text, instance.end())
text = text[:cut.start()] + ".SI(1'b0)" + text[cut.end():]

with open(output, "w") as handle:
    handle.write(text)
print(f"scan_cut_chain: chain {chain_index} cut at {victim}")
