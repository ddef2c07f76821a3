set timing_corners {slow SS typical TT fast FF}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] stages.tcl]

set out_dir $::env(OUT_DIR)
read_db $out_dir/route.odb
# the layout tool's own settings, if the make include names them
if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDF*_ASAP7* ICG*_ASAP7*}
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

# timing on the extracted routes
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_wns > $out_dir/eco_before.rpt
report_tns >> $out_dir/eco_before.rpt
report_worst_slack -min >> $out_dir/eco_before.rpt

# the tree's early leaves get delay buffers again, now measured on the extracted wires, since routing moves
# the arrivals that the clock tree stage balanced on estimates (clock_balance.tcl)
source [file join [file dirname [info script]] clock_arrival.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

# a round: repair on the extracted wires with the fillers out, then the cells that are new or resized, and
# the nets of those, are placed and routed again; the other cells keep their places. The first round also
# balances the tree; a later one starts from a fresh extraction of the round before.
set block [ord::get_db_block]
proc eco_round {round} {
    global block out_dir platform filler_cells clock_balance_window clock_balance_quantile eco_setup_margin
    if {$round > 1} {
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
        puts "eco: round $round starts at [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps of setup"
    }
    set places {}
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
    }

    remove_fillers
    global_route -start_incremental
    if {$round == 1} {
        balance_clock_tree eco $clock_balance_window $clock_balance_quantile 2 {}
    }
    repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
    repair_timing -hold -hold_margin 0 -skip_cell_moves
    detailed_placement

    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $places $name] && [dict get $places $name] eq [list [$inst getMaster] {*}[$inst getLocation]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
        }
    }
    foreach net [dict values $changed] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: round $round, [dict size $changed] nets routed again"
    global_route -end_incremental

    filler_placement $filler_cells
    global_connect
    check_placement
    detailed_route -output_drc $out_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
}
for {set round 1} {$round <= $eco_rounds} {incr round} { eco_round $round }
write_db $out_dir/eco.odb
