#!/usr/bin/env python3
"""Cut one scan chain in a copy of a netlist"""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

# Tie the scan input of the thousandth scan flop low, which breaks the chain that holds it
connections = list(re.finditer(r"\.SI\(([^()]*)\)", text))
if len(connections) < 1000:
    sys.exit(f"cut_chain: only {len(connections)} scan inputs in {source}")
cut = connections[999]
print(f"cut_chain: scan input {cut.group(1).strip()} tied low")
with open(target, "w") as handle:
    handle.write(text[:cut.start()] + ".SI(1'b0)" + text[cut.end():])
