#!/bin/bash
# Equivalence of a netlist with the RTL

set -euo pipefail

level=$EQUIV_LEVEL
synth=$EQUIV_SYNTH

# Work in the real folder, with the inputs one folder below it, because the checker refuses links
# and inputs in its own folder
work=$(realpath -m "$EQUIV_WORK")
rm -rf "$work"
mkdir -p "$work/in"
echo "equivalence: $level, $EQUIV_NETLIST against the RTL"

# Build the reference from the RTL, with the slice as a black box at the top
reference=(gatesyn ref --top "$level" -o "$work/in/reference.v" --findings "$work/in/reference.found")
for library in $EQUIV_LIBS; do
    reference+=(--lib "$library")
done
if [ "$level" = hdrcache ]; then
    reference+=(--blackbox hdr_slice)
fi

# Compare a layout's netlist in functional mode, because its scan chains are not in the RTL
cp "$EQUIV_NETLIST" "$work/in/netlist.v"
scan_constants=""
if [ "$(realpath "$EQUIV_NETLIST")" != "$(realpath "$synth/synth.v")" ]; then
    echo "equivalence: scan_en and test_mode held at 0, scan outputs left out"
    reference+=(--remove-port scan_out)
    python3 - "$work/in/netlist.v" "$level" <<'EOF'
import re, sys
path, top = sys.argv[1], sys.argv[2]
text = open(path).read()
start = re.search(r"\bmodule\s+\\?%s\b" % re.escape(top), text).start()
head_end = text.index(";", start)
head = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", text[start:head_end])
body = re.sub(r"\boutput(\s+(?:wire\s+)?\[[^\]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", text[head_end:], count=1)
open(path, "w").write(text[:start] + head + body)
EOF
    scan_constants="constants: {scan_en: 0, test_mode: 0}"
fi
"${reference[@]}" $EQUIV_RTL 2> "$work/reference.log" || { cat "$work/reference.log"; exit 1; }

# Let an x of the RTL take any value only where the reader found one
golden_x=free
if grep -qwE '^(x|undriven|full_case|parallel_case)' "$work/in/reference.found"; then
    golden_x=dont_care
    echo "equivalence: the RTL leaves values open, so an x of the RTL matches any value:"
    grep -wE '^(x|undriven|full_case|parallel_case)' "$work/in/reference.found" | head -n 20
fi

# Guide the search by the synthesis stages
cp -r "$synth/hints" "$work/in/hints"

libraries=$(for library in $EQUIV_LIBS; do printf "'%s', " "$library"; done)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${libraries%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk']
clock_gates: as_enables
hints: ['in/hints']
$scan_constants
threads: $EQUIV_THREADS
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# Only exit 0 is a proof
cd "$work"
status=0
eqcheck --config job.yaml > run.txt 2>&1 || status=$?
grep -E 'Verdict|diagnosis' run.txt | cut -c 1-400
if [ "$status" -ne 0 ]; then
    echo "equivalence: $level failed (exit $status), see $work/run.txt"
    exit 1
fi
echo "equivalence: $level proved"
