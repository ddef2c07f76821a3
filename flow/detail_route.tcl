set timing_corners {slow SS typical TT fast FF}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] stages.tcl]

set out_dir $::env(OUT_DIR)
read_db $out_dir/global_route.odb
# the layout tool's own settings, if the make include names them
if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

detailed_route -output_drc $out_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
write_db $out_dir/route.odb
