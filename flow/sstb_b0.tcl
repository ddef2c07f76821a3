source [file join [file dirname [info script]] sstb_a0.tcl]

# the east neighbour takes a strip of 6% of the width; the strip holds standard cells only
set east_edge [expr {0.94 * $outline_width}]

# placement
set place_density 0.70
