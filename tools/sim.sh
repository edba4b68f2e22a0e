#!/bin/bash
# Testbench runs in the simulator

set -euo pipefail

work=$SIM_WORK
mkdir -p "$work"

# Write the file list and the runs from design.json
python3 - "$work" <<'EOF'
import json, sys
work = sys.argv[1]
design = json.load(open("design.json"))
bench = design["bench"]
lines = ["+incdir+" + folder for folder in design.get("inc", []) + bench.get("inc", [])]
lines += ["+define+" + name for name in bench.get("defines", [])]
# The SRAM and clock-gate cell models stand outside the design's file list
import glob
models = [path for path in sorted(glob.glob("rtl/macro/*.sv")) if path not in design["files"]]
lines += models + design["files"] + bench["files"]
open(work + "/files.f", "w").write("\n".join(lines) + "\n")
period = design["clocks"][0]["period_ns"]
with open(work + "/runs.txt", "w") as runs:
    for plusargs in bench.get("plusargs") or [""]:
        runs.write(" ".join(plusargs.split() + ["+period_ns=%s" % period]) + "\n")
open(work + "/top.txt", "w").write(bench["top"] + "\n")
EOF

# Run each, single-threaded; a run passes on a last line of BENCH PASS
top=$(cat "$work/top.txt")
failed=0
index=0
while read -r plusargs; do
    index=$((index + 1))
    log="$work/run$index.log"
    echo "simulation: run $index: $plusargs"
    status=0
    timeout 1800 poppy sim --threads "$SIM_THREADS" -f "$work/files.f" --top "$top" --seed 1 $plusargs \
        > "$log" 2>&1 || status=$?
    if [ "$status" -eq 0 ] && [ "$(grep -v '^\s*$' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        grep '^FIGURE' "$log" || true
        echo "simulation: run $index passed"
    else
        tail -n 20 "$log"
        echo "simulation: run $index failed (exit $status), see $log"
        failed=1
    fi
done < "$work/runs.txt"
exit $failed
