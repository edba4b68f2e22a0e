# Slice layout settings

set top_routing_layer M6
set target_utilization 0.62
set macro_halo 2.0
set scan_chains 4
