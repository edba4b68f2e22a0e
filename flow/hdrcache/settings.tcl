# Top layout settings

set top_routing_layer M7
set macro_halo 1.0
set west_end 45.0
set channel 10.0
set east_end 5.0
set north_band 13.0
set south_band 77.0
set scan_chains 8
set aspect_goal 6.5
