#!/usr/bin/env python3
# Netlist with a cut scan chain

# Copies a gate-level netlist with the scan input of one flip-flop, the middle one in the file, cut from its
# chain and tied low, so that the part of the chain after it shifts only a constant. The scan shift check must
# fail on it.

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: cut_chain.py NETLIST.v OUTPUT.v")
with open(sys.argv[1]) as stream:
    text = stream.read()

# Find the scan flip-flops with a connected scan input
flops = [found for found in re.finditer(r"^\s*(SDF[HL]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S)
         if re.search(r"\.SI\s*\(\s*[^\s)]", found.group(3))]
if not flops:
    sys.exit(f"cut_chain.py: no scan flip-flop with a scan input in {sys.argv[1]}")

# Tie the middle one's scan input low
flop = flops[len(flops) // 2]
body = flop.group(3)
net = re.search(r"\.SI\s*\(\s*([^)]*?)\s*\)", body).group(1)
cut = re.sub(r"\.SI\s*\([^)]*\)", ".SI(1'b0)", body, count=1)
text = text[:flop.start(3)] + cut + text[flop.end(3):]
with open(sys.argv[2], "w") as stream:
    stream.write(text)
print(f"cut_chain.py: {flop.group(2)} ({flop.group(1)}) cut from {net} and tied low, "
      f"flip-flop {len(flops) // 2 + 1} of {len(flops)}")
