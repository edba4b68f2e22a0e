include = ["signoff/hdr_slice.limits.toml", "signoff/hdr_slice.power.toml"]
design = "designs/hdr_slice.json"
# The gate-level builds of the bench take the whole top with the slice's netlist, and each ran over
# its 60-minute time-out in run 16 beside the top's detailed route: every tool gets twice its time-out
patience = 2

# B0 is an ECO on the routed A0 slice: its netlist is proved against A0's
[files]
synth = "build/hdr_slice/final.v"
def = "build/hdr_slice/b0/final.def"
gds = "build/hdr_slice/b0/final.gds"

# The ECO adds hold buffers and repeaters and resizes cells, and reroutes the
# nets that they touch. Everything else stays as A0 left it.
[frozen]
start = "build/hdr_slice/final.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "B0 repairs hold and transition on the routed A0 slice without a functional change"

# B0 raises hold uncertainty to 10 ps at both corners; constraints/b0.sdc sets
# it and the 90 ps transition limit
[[timing.clock]]
name = ["clk"]
uncertainty_ns = [0.010, 0.022]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macro/fakeram7_64x256.sv"]

# The slice alone under READs of one bank in every cycle: a fill and a commit stream whose thread has a
# buffered edit must go on (tests/progress_tb.sv). The top's port stages leave gaps in a slice's
# request stream, so the top's bench cannot hold a bank busy in every cycle.
[[extra_bench]]
top = "progress_tb"
files = ["tests/progress_tb.sv"]
plusargs = ["+case=fill", "+case=commit"]

[[mode]]
name = "func"
sdc = ["constraints/hdr_slice.func.sdc", "constraints/b0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hdr_slice.shift.sdc", "constraints/b0.sdc"]

# Port budgets: every slice port is registered on both sides, so each side gets a register's
# clock-to-output and a short wire. The values are set again from the top's placement.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.150]
output_ns = [0.0, 0.150]

# Slice 0 takes scan_in straight from the top's pins.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.350]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

# Scan flops are swapped in and chained by location during layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin and chains them from scan_in to scan_out"

# The slice's reset comes synchronized from the top, which bypasses its synchronizers in test mode,
# so the slice has no logic that test_mode selects. The port keeps the slice's test ports the same as the top's.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no reset synchronizer or clock mux for test mode to bypass; the top does that before the slice's reset pin"
