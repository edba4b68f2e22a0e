#!/usr/bin/env python3
# Top with unreset outputs

# Writes a module with the ports of the top whose outputs all come from registers that no reset clears, so that
# they stay unknown in a four-state simulation. The four-state check must fail on it.

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: unreset_top.py TOP.sv OUTPUT.sv")
with open(sys.argv[1]) as stream:
    text = stream.read()
header = re.search(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"unreset_top.py: no module header in {sys.argv[1]}")
ports = re.findall(r"\b(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)", re.sub(r"//[^\n]*", "", header.group(2)))
if not any(direction == "output" for direction, _, _ in ports):
    sys.exit(f"unreset_top.py: no output port in {sys.argv[1]}")

lines = [f"module {header.group(1)} ("]
lines.append(",\n".join(f"  {direction} logic {width} {port}".replace("  ", " ").replace("( ", "(")
                        for direction, width, port in ports))
lines.append(");")
lines.append("")
for direction, width, port in ports:
    if direction == "output":
        lines.append(f"  always_ff @(posedge clk) {port} <= {port};")
lines.append("")
lines.append("endmodule")
with open(sys.argv[2], "w") as stream:
    stream.write("\n".join(lines) + "\n")
