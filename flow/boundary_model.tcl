# the block as one cell of its timing model, under a top with the flat session's port constraints
set kit_corner $::env(VIEW_CORNER)
set timing_corners [list model $kit_corner]
source [file join [file dirname [info script]] setup.tcl]

set name [file rootname [file tail $::env(REV_FILE)]]
set view_dir $::env(VIEW_DIR)
set boundary_dir $::env(BOUNDARY_DIR)
read_lef $view_dir/$name.lef
read_liberty -corner model $view_dir/${name}_$kit_corner.lib
read_verilog $boundary_dir/top.v
link_design sstb_top
read_sdc $boundary_dir/top_$kit_corner.sdc
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] boundary_paths.tcl]
report_boundary_classes $boundary_dir/model_$kit_corner.txt 0
report_clock_latency -include_internal_latency -digits 2 > $boundary_dir/model_${kit_corner}_latency.rpt
