# hdrcache: the top of the header cache strip, with eight hdr_slice partitions
kind = "block"
kit = "asap7"
cells = 68000

[limits]
ir_drop_pct = 2.0

[timing]
max_slew_ns = 0.120

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.4814

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.005, 0.022]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.022]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["thr*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["pbr*", "pbw*"]
modes = ["func"]
input_ns = [0.0, 0.260]
output_ns = [0.0, 0.260]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_read_latency_cycles"
max = 8

[[goal]]
figure = "bench_slice_lines_per_cycle"
min = 1.0

[[goal]]
figure = "bench_commit_lines_per_cycle"
min = 1.0

[[goal]]
figure = "bench_writeback_lines_per_cycle"
min = 4.0
