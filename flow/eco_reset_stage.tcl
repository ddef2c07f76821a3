# A last ECO on B0's routed database (eco.odb), written as eco_reset.odb, which B0's final stage took in release 1.2
# (commit 2cc5efa, make views REV=b0). The layout of release 1.3 has its stream outputs and rec_ready at 11.09 ps
# without the reconvergence credit after the ECO rounds (run b0-final-17), over this stage's margin, and passes
# through its timing model at +8.77 ps without the stage, so the build no longer runs it; at commit 2cc5efa,
# make views REV=b0 runs it.
#
# The chip times B0 through its timing model, which has no clock reconvergence credit and differs from flat
# timing by a residual: on the layout of run b0-final-13 the stream outputs read +0.65 ps flat and -12.59 ps
# through the model at SS (7.99 ps of credit, 5.25 ps of residual), and out_valid's clock to output came 3.8 ps
# over its SS port budget. The path starts at the core reset synchronizer's second stage, 280 um west of
# out_valid, whose gating term crosses the die through seven inverters; the evening out of the ECO stage had put
# a balance buffer ahead of the stage's leaf, so it came 21 ps after the registers' mean.
#
# The ECO rounds time the ports against another reference register of the budgets than the final stage does,
# with 33 ps of reconvergence credit on this path where the final stage had 8, so the paths are judged here
# without the credit, as the model times them.
#
# Two rounds, each repaired with the fillers out and then placed and routed incrementally, as the ECO stage
# does (flow/eco.tcl), on a fresh extraction with the constraints read after it:
#   1. the stage's clock pin moves up the tree and, below the floor that keeps the skew, takes a buffer of the
#      evening out's ladder (advance_reset_stage, aimed as A0 aims it, by arrival alone); then setup and hold
#      repair with the stream outputs and rec_ready held to budgets that leave them reset_port_margin without
#      the credit
#   2. setup and hold repair of what the first round's routes moved, with budgets tightened again
# The stage fails where the last extraction leaves those ports under reset_port_margin - reset_port_spare
# without the credit, or any path negative.
set timing_corners {slow SS typical TT fast FF}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] stages.tcl]

# setup slack without the reconvergence credit that the stream outputs and rec_ready keep: the model's residual
# on them (5.25 ps at SS, run b0-final-13) and as much again; the final extraction may read less by the spare
set reset_port_margin 10
set reset_port_spare 3
# the output budgets of constraints/interfaces.sdc, which the margin tightens in this session only
set reset_port_budgets {rec_ready 270 out_valid 305 out_data[*] 305 out_bytes[*] 305 out_offset[*] 305 out_kind[*] 305 out_last 305}
set reset_eco_rounds 2

set out_dir $::env(OUT_DIR)
read_db $out_dir/eco.odb
# the layout tool's own settings, if the make include names them
if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }
set ::clock_tree_built 1
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDF*_ASAP7* ICG*_ASAP7*}
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
if {[llength [get_nets -quiet clk_trunk_*]]} {
    set_net_routing -layers $clock_trunk_layers [get_nets {clk clk_trunk_*}]
}
source [file join [file dirname [info script]] clock_arrival.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
set reset_stage_aim 1

set reset_ports {out_valid rec_ready out_data[*] out_bytes[*] out_offset[*] out_kind[*] out_last}
# worst setup slack of clk's paths to those ports, with the reconvergence credit or without it
proc reset_port_slack {credit} {
    set ::sta_crpr_enabled $credit
    set path [lindex [find_timing_paths -from [get_clocks clk] -to [get_ports $::reset_ports] -path_delay max] 0]
    set slack [get_property $path slack]
    set ::sta_crpr_enabled 1
    return $slack
}

# extraction, then the constraints, since the port budgets take their reference register from the extracted
# tree; tightened, the budgets take as much more as the credit gives the worst path, and the margin
proc reset_eco_timing {tightened} {
    global platform reset_port_budgets reset_port_margin
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    if {!$tightened} return
    if {![info exists ::core]} { error "the constraints set no reference of clk's port budgets (core)" }
    set credit [expr {[reset_port_slack 1] - [reset_port_slack 0]}]
    set tighter [expr {$credit + $reset_port_margin}]
    dict for {ports budget} $reset_port_budgets {
        set_output_delay {*}$::core -max [expr {$budget + $tighter}] [get_ports $ports]
    }
    puts [format "eco reset: budgets of the stream outputs and rec_ready %.2f ps tighter (credit %.2f ps)" $tighter $credit]
}

proc reset_eco_report {label} {
    set name "[get_full_name [reset_stage_register]]/CLK"
    puts [format "eco reset %s: stage clock %.1f ps at SS, stream outputs and rec_ready %.2f ps, %.2f ps without the credit, worst setup %.2f ps, worst hold %.2f ps" \
        $label [clock_arrival [get_pins $name] clk slow] [reset_port_slack 1] [reset_port_slack 0] \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

set block [ord::get_db_block]
proc reset_eco_round {round} {
    global block out_dir filler_cells eco_hold_margin eco_slew_margin
    set places {}
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
    }
    remove_fillers
    global_route -start_incremental
    set advanced {}
    if {$round == 1} { set advanced [advance_reset_stage eco_reset {} ""] }
    repair_design -slew_margin $eco_slew_margin
    repair_timing -setup -setup_margin 0 -skip_cell_moves
    repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves
    source [file join [file dirname [info script]] vt_budget.tcl]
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
    foreach net $advanced { dict set changed [$net getName] $net }
    foreach net [dict values $changed] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco reset: round $round, [dict size $changed] nets routed again"
    global_route -end_incremental
    filler_placement $filler_cells
    global_connect
    check_placement
    detailed_route -output_drc $out_dir/eco_reset_drc.rpt -droute_end_iter 64 -verbose 1
}

reset_eco_timing 0
reset_eco_report "before, budgets as constrained"
for {set round 1} {$round <= $reset_eco_rounds} {incr round} {
    reset_eco_timing 1
    reset_eco_report "round $round starts, budgets tightened"
    reset_eco_round $round
}
reset_eco_timing 0
reset_eco_report "after, budgets as constrained"
set bare [reset_port_slack 0]
set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
# a stage that misses is written aside, so that make does not take it as done
if {$bare < $reset_port_margin - $reset_port_spare || $worst < 0} {
    write_db $out_dir/eco_reset_missed.odb
    error [format "eco reset: stream outputs and rec_ready %.2f ps without the credit, against %.2f ps; worst setup %.2f ps" \
        $bare [expr {$reset_port_margin - $reset_port_spare}] $worst]
}
write_db $out_dir/eco_reset.odb
