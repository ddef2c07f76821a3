source [file join [file dirname [info script]] sstb_a0.tcl]

# the east neighbour takes a strip of 6% of the width
set east_edge [expr {0.94 * $outline_width}]

# floorplan
# the intake and the block buffer keep A0's places, and the filter columns close up so that the output
# writer keeps 61 um of the width below the arm (specification, section Floorplan, revision B0)
set filter_east [expr {0.85 * $east_edge}]

# placement
set place_density 0.74
set stream_register_strip 12
