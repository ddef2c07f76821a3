set outline_height 20.52
set outline_width 41.04
set notch_width 13.68
set notch_height 8.64
set east_edge 41.04
set macro_halo 2.16
set utilization_max 0.65
set top_routing_layer M7
