include = ["signoff/hdrcache.limits.toml", "signoff/hdrcache.power.toml"]
design = "design.json"
# The top holds about 150,000 cells and eight slices: every tool gets three times its time-out
patience = 3

[files]
synth = "build/hdrcache/synth/synth.v"
def = "build/hdrcache/final.def"
gds = "build/hdrcache/final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macro/fakeram7_64x256.sv"]

[[macro]]
name = "hdr_slice"
lef = "build/hdr_slice/views/hdr_slice.lef"
gds = "build/hdr_slice/final.gds"
lib = { slow = "build/hdr_slice/views/hdr_slice_slow.lib", typical = "build/hdr_slice/views/hdr_slice_typical.lib", fast = "build/hdr_slice/views/hdr_slice_fast.lib" }

# Each slice copy counts with the power of the slice's own sign-off run in this bench's workload
# (run 17, 46.30 mW with its SRAMs), since the slice's Liberty view carries no power of its own
[power]
macro_mw.hdr_slice = 46.30

[[mode]]
name = "func"
sdc = ["constraints/hdrcache.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hdrcache.shift.sdc"]

# The AXI clock phase is a west-end input on clk, held to the thread ports' budget.
[[timing.port]]
name = ["axi_clken"]
modes = ["func"]
input_ns = [0.0, 0.300]

# Scan chain ends, which carry no functional data, keep a west-end budget in functional mode.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# Scan flops are swapped in and chained by location during layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin and chains them from scan_in to scan_out"

# Reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "each reset pin is asynchronous and meets a two-stage synchronizer on its own clock"

# The shift mode only shifts the scan chains, which the crossing search leaves out, so the
# resets need no entry of their own there

# AXI4-Lite: registers are 32 bits wide on 4-byte boundaries, protection is ignored, and every
# response is OKAY (Phecda-HdrCache interface, AXI4-Lite registers; the port table)
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot*", "s_axi_arprot*"]
reason = "the two low address bits select a byte within a 32-bit register, which every access reads or writes whole, and the protection bits are ignored"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp*", "s_axi_rresp*"]
reason = "every AXI4-Lite response is OKAY (00): the register file has no error or exclusive response"
