# Top layout settings

# Floorplan
set top_routing_layer M7
set clock_bottom_layer M6
set macro_halo 1.0
set west_end 45.0
set channel 10.0
set east_end 5.0
set north_band 13.0
set south_band 77.0
set scan_chains 8
set aspect_goal 6.5

# Long nets and the layers that repeaters are spaced for. Long nets keep the
# router's own layer choice: held to M6 and M7 (hops of 250 um and more) or
# M4 to M7 (100 um and more), 3,284 and 5,407 nets of the top asked more of
# M6, the band's fastest east-west layer with 1,125 free tracks at a cut,
# than it has, and detailed routing stopped with 503,348 violations, 290,704
# of them spacing on M6 (run 11).
set long_net_layers {}
set repeater_layers {M6 M7}

# Setup repair only sizes cells and swaps pins and flavours. The top's misses
# are crossbar paths that need new register stages, and the full repair put
# about 30,000 buffers on them, for a worse slack than sizing alone reaches.
set setup_repair_options {-sequence {size swap vt_swap}}

# Clock trunk: SLVT repeaters on a wide, spaced wire, one width step up in
# the width table of M6 and M7 with double spacing, 3 um under the slices
set trunk_offset 3.0
set trunk_buffer BUFx24_ASAP7_75t_SL
set trunk_pitch 200.0
set trunk_layer M6
set trunk_width 0.16
set trunk_spacing 0.064

# Subtrees below the trunk's leaves and clock gates
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_skew_goal 30

# Hold is repaired to 10 ps, so that B0's 5 ps more uncertainty finds slack
set hold_margin 10

# On the routed wires hold is repaired to 18 ps. Sign-off times the top's
# hold at FF 20 to 30 ps worse than the flow's own extraction. A 10 ps target
# (run 15) left -25.1 ps at sign-off with hold buffers at 3.54% of the cell
# area; 35 ps (run 16) left -8.3 ps on lanes and ports but took the buffers
# to 11.95%, over the 7% limit. Buffers grow by about 0.34 points a
# picosecond of target, so 18 ps should keep them near 6.2%.
set routed_hold_margin 18

# Global routing keeps the platform's reserve of a quarter of each layer
set routing_adjustment 0.25

# Setup margin of the repair on global routes, for what extraction adds
set route_setup_margin 15

# Setup and hold are repaired on the extracted wires only. Estimates price
# the trunk's wide wire at the default width, about 20 ps a stage slower than
# extraction finds it, and on a reloaded database that moves the slices and
# the top's registers apart by up to 250 ps.
set groute_timing_repair 0
