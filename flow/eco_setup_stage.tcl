# A last ECO on B0's routed database (eco.odb), written as eco_setup.odb, which B0's final stage takes.
#
# B0's ECO rounds repair setup with no margin and read the constraints once, before their extraction
# (flow/sstb_b0.tcl); on the RTL freeze of release 1.4 their second round ended at +0.08 ps and the final stage's
# extraction then read -0.18 ps, from u_writer.queue_eligible to u_writer.skid_data[468] (run b0-final-19). This
# stage times the routed database as the final stage does (full extraction, the constraints read after it) and
# repairs setup to eco_setup_stage_margin by sizing alone, so that no cell moves beyond what the legalizer needs,
# then hold to eco_setup_stage_hold_margin; the cells that changed and their nets are placed and routed again,
# as in an ECO round (flow/eco.tcl). The stage fails where its last extraction leaves any path negative, or where
# it would change more than eco_setup_stage_most_cells cells.
set timing_corners {slow SS typical TT fast FF}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] stages.tcl]

set eco_setup_stage_margin 3
set eco_setup_stage_hold_margin 3
set eco_setup_stage_most_cells 500

set out_dir $::env(OUT_DIR)
read_db $out_dir/eco.odb
# the layout tool's own settings, if the make include names them
if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }
set ::clock_tree_built 1
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDF*_ASAP7* ICG*_ASAP7*}
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
# the designed trunk of clk keeps to its layers, which the database does not hold
if {[llength [get_nets -quiet clk_trunk_*]]} {
    set_net_routing -layers $clock_trunk_layers [get_nets {clk clk_trunk_*}]
}

# the final stage's timing: the constraints, the extraction, then the constraints again, whose port budgets count
# from the registers' mean clock arrival on the extracted wires. The extraction is the ECO rounds' one for timing,
# which keeps the router's patches; on eco.odb it reads what the final stage reads (-0.18 ps and +7.30 ps on
# b0-final-19). Without the constraints read ahead of it, it read +23.98 ps and -40.58 ps there
proc eco_setup_stage_extract {} {
    global platform
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
}
proc eco_setup_stage_slacks {} {
    return [list [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

eco_setup_stage_extract
lassign [eco_setup_stage_slacks] setup hold
puts [format "eco setup stage: starts at %.2f ps of setup and %.2f ps of hold" $setup $hold]
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 2 > $out_dir/eco_setup_before.rpt

set block [ord::get_db_block]
set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
}
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_stage_margin -skip_cell_moves -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal
repair_timing -hold -hold_margin $eco_setup_stage_hold_margin -skip_cell_moves
source [file join [file dirname [info script]] vt_budget.tcl]
detailed_placement

set changed {}
set cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [list [$inst getMaster] {*}[$inst getLocation]]} continue
    incr cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
    }
}
foreach net [dict values $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco setup stage: $cells cells changed, [dict size $changed] nets routed again"
if {$cells > $eco_setup_stage_most_cells} {
    error "eco setup stage: $cells cells changed, more than $eco_setup_stage_most_cells"
}
global_route -end_incremental
filler_placement $filler_cells
global_connect
check_placement
detailed_route -output_drc $out_dir/eco_setup_drc.rpt -droute_end_iter 64 -verbose 1

eco_setup_stage_extract
lassign [eco_setup_stage_slacks] setup hold
puts [format "eco setup stage: ends at %.2f ps of setup and %.2f ps of hold" $setup $hold]
if {$setup < 0 || $hold < 0} {
    error [format "eco setup stage: %.2f ps of setup and %.2f ps of hold left" $setup $hold]
}
write_db $out_dir/eco_setup.odb
