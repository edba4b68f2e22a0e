# Slice layout settings

# Floorplan
set top_routing_layer M6
set clock_bottom_layer M4
set target_utilization 0.62
set macro_halo 2.0
set scan_chains 4

# Long nets and the layers that repeaters are spaced for
set long_net_layers {{60 M4-M6}}
set repeater_layers {M4 M5}

# Setup repair may buffer and rebuild logic
set setup_repair_options {}

# Clock tree. SLVT buffers keep the insertion from the slice's clock pin near
# 200 ps, where LVT ones add about 30 ps over the same six levels.
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_skew_goal 30
set macro_clock_buffer BUFx12f_ASAP7_75t_SL

# Hold is repaired to 12 ps, so that B0's 5 ps more uncertainty and the top's
# flat view, which reads hold inside the slice a few ps worse, find slack left
set hold_margin 12

# Global routing keeps the platform's reserve of a quarter of each layer
set routing_adjustment 0.25

# Setup margin of the repair on global routes, for what extraction adds
set route_setup_margin 15
set groute_timing_repair 1
