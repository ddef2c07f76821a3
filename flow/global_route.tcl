set timing_corners {slow SS typical TT fast FF}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] stages.tcl]

set out_dir $::env(OUT_DIR)
read_db $out_dir/cts.odb
# the layout tool's own settings, if the make include names them
if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDF*_ASAP7* ICG*_ASAP7*}
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
# the designed trunk of clk keeps to its layers, which the database does not hold
if {[llength [get_nets -quiet clk_trunk_*]]} {
    set_net_routing -layers $clock_trunk_layers [get_nets {clk clk_trunk_*}]
}

# global route; the adjustment keeps a share of every layer for the detailed router
set_global_routing_layer_adjustment M2-$top_routing_layer $route_adjustment
global_route -congestion_report_file $out_dir/route_congestion.rpt -verbose

# repair on the global routes, then route the changed nets again
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
source [file join [file dirname [info script]] vt_budget.tcl]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/route_congestion_repaired.rpt

estimate_parasitics -global_routing
report_wns > $out_dir/global_route_slack.rpt
report_tns >> $out_dir/global_route_slack.rpt
report_worst_slack -min >> $out_dir/global_route_slack.rpt

# fillers go in ahead of detailed routing, so the router sees their rails
filler_placement $filler_cells
global_connect
check_placement
write_db $out_dir/global_route.odb

