# hdr_slice: the header-cache slice, a hardened partition placed eight times
kind = "block"
kit = "asap7"
cells = 68000

[limits]
ir_drop_pct = 1.0

[timing]
max_slew_ns = 0.120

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

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram7_64x256 = 5.0
