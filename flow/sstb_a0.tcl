# outline
# an L of height H and width 2H, less a notch of W/3 by 0.4H at the northwest corner, so its area is 26H^2/15;
# H gives the standard cells (scan flops included) and the memories 55% of that area
# cell_area is the placed standard-cell area of the RTL at its freeze, taps aside (placement of the RTL of
# commit e29fbfe on the earlier outline, checks/utilization.py)
set cell_area 23570.6
set macro_area 21673.7
set utilization 0.55
set outline_height [expr {sqrt(($cell_area + $macro_area) / $utilization * 15.0 / 26.0)}]
set outline_width [expr {2 * $outline_height}]
set notch_width [expr {$outline_width / 3.0}]
set notch_height [expr {0.4 * $outline_height}]
set east_edge $outline_width

# floorplan
set macro_halo 2.16
# full M2 and M4 left in the upper arm above the block buffer
set arm_clearance 54.0
set buffer_channel 16.416
set filter_channel 12.096
set index_channel 12.096
# block buffer's west end and the filter's east end, which is the output writer's west edge
set buffer_west [expr {0.45 * $outline_width}]
set filter_east [expr {0.85 * $outline_width}]
set utilization_max 0.65
set clock_pin_x [expr {0.6 * $outline_width}]

# placement and routing
set place_density 0.62
# the output stream registers by their pins, as on B0: placed freely, those of out_offset stood up to 330 um
# west of out_ready (run final-18)
set stream_register_strip 12
set top_routing_layer M7
