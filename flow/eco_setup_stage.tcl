# The last ECO on the routed database of both revisions (eco.odb), written as eco_setup.odb, which the final stage
# takes.
#
# The ECO rounds repair on their own timing, and on the RTL freeze of release 1.4 the final stage then read
# otherwise. B0's rounds, which repair setup with no margin and read the constraints once, ended at +0.08 ps and
# the final stage read -0.18 ps, from u_writer.queue_eligible to u_writer.skid_data[468] (run b0-final-19). And in
# both revisions out_valid, which the core reset synchronizer's second stage launches across the die, read
# -4.34 ps (A0) and -4.94 ps (B0) without the clock reconvergence credit at SS, -7.50 and -5.63 ps through the
# timing models: the chip gives no such credit. On A0 the second ECO round had found the stage 0.3 ps before the
# earliest register, its floor, and put a delay buffer of 12.7 ps ahead of it; on B0 one step up the tree would
# have taken it 1.5 ps below its floor, so it stayed 4.3 ps after the registers' mean.
#
# This stage times the routed database as the final stage does (the constraints, the extraction for timing, the
# constraints again). The stage's clock pin then moves up the tree, dropping the delay buffers that stood for it
# alone, while it arrives after its aim (flow/clock_balance.tcl) and stays within eco_setup_stage_floor_tolerance
# ps of the floor; a step that goes below takes a buffer of the evening out's ladder, and stands if it still gains. Setup is repaired to eco_setup_stage_margin by sizing alone, so that no cell moves beyond what
# the legalizer needs, and hold to eco_setup_stage_hold_margin; the cells that changed and their nets are placed
# and routed again, as in an ECO round (flow/eco.tcl). The stage fails where its last extraction leaves any path
# negative, or where it would change more than eco_setup_stage_most_cells cells.
set timing_corners {slow SS typical TT fast FF}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] stages.tcl]
source [file join [file dirname [info script]] clock_arrival.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

set eco_setup_stage_margin 3
set eco_setup_stage_hold_margin 3
set eco_setup_stage_most_cells 500
set eco_setup_stage_floor_tolerance 3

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

# the reset synchronizer's second stage: up the tree towards its aim, within the tolerance of its floor
set block [ord::get_db_block]
set stage_cell [reset_stage_register]
set stage_pin_name "[get_full_name $stage_cell]/CLK"
set arrivals {}
foreach clock_pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    if {[string match fakeram* [get_property [get_cells -of_objects $clock_pin] ref_name]]} continue
    if {[get_full_name $clock_pin] eq $stage_pin_name} continue
    lappend arrivals [clock_arrival $clock_pin clk slow]
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set earliest [tcl::mathfunc::min {*}$arrivals]
if {$reset_stage_aim} {
    set floor [expr {min($earliest, [tcl::mathfunc::max {*}$arrivals] - $reset_stage_skew)}]
    set aim [expr {max($floor, $mean - $reset_stage_lead)}]
} else {
    set floor $earliest
    set aim $mean
}
set stage [$block findInst [get_full_name $stage_cell]]
set stage_pin [$stage findITerm CLK]
set stage_start [clock_arrival [get_pins $stage_pin_name] clk slow]
set stage_nets {}
while {[clock_arrival [get_pins $stage_pin_name] clk slow] > $aim + 1} {
    set driver [[$stage_pin getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set below [$stage_pin getNet]
    set above [[[$driver getInst] findITerm A] getNet]
    set before [clock_arrival [get_pins $stage_pin_name] clk slow]
    $stage_pin disconnect
    $stage_pin connect $above
    # below the floor, a buffer of the evening out's ladder goes between the net and the pin, fastest first, and
    # the step stands only if it still gains
    if {[clock_arrival [get_pins $stage_pin_name] clk slow] < $floor - $eco_setup_stage_floor_tolerance} {
        lassign [$stage getLocation] x y
        set pad [insert_buffer -buffer_cell [lindex $balance_ladder 0] -load_pins [get_pins $stage_pin_name] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name reset_clock \
            -net_name reset_clock]
        foreach cell [lrange $balance_ladder 1 end] {
            if {[clock_arrival [get_pins $stage_pin_name] clk slow] >= $floor - $eco_setup_stage_floor_tolerance} break
            [$block findInst [get_full_name $pad]] swapMaster [[ord::get_db] findMaster $cell]
        }
        set padded [clock_arrival [get_pins $stage_pin_name] clk slow]
        if {$padded < $floor - $eco_setup_stage_floor_tolerance || $padded >= $before} {
            set pad_inst [$block findInst [get_full_name $pad]]
            set pad_net [$stage_pin getNet]
            $stage_pin disconnect
            odb::dbInst_destroy $pad_inst
            odb::dbNet_destroy $pad_net
            $stage_pin connect $below
            break
        }
        lappend stage_nets [$stage_pin getNet] $above
        if {[llength [$below getITerms]] == 1} {
            odb::dbInst_destroy [$driver getInst]
            odb::dbNet_destroy $below
        } else {
            lappend stage_nets $below
        }
        break
    }
    lappend stage_nets $above
    # a delay buffer that stood for the stage alone now drives nothing
    if {[llength [$below getITerms]] == 1} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $below
    } else {
        lappend stage_nets $below
    }
}
puts [format "eco setup stage: reset synchronizer's second stage from %.1f to %.1f ps, aimed at %.1f ps, registers' mean %.1f ps, earliest %.1f ps, floor %.1f ps" \
    $stage_start [clock_arrival [get_pins $stage_pin_name] clk slow] $aim $mean $earliest $floor]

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
foreach net $stage_nets { dict set changed [$net getName] $net }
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
