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
source [file join [file dirname [info script]] supply_ends.tcl]

# a round: repair on the extracted wires with the fillers out, then the cells that are new or resized, and
# the nets of those, are placed and routed again; the other cells keep their places. The first round also
# balances the tree; a later one starts from a fresh extraction of the round before.
set block [ord::get_db_block]
proc eco_round {round} {
    global block out_dir platform filler_cells clock_balance_window clock_balance_quantile eco_setup_margin eco_slew_margin
    global eco_hold_margin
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
    eco_hold_unbuffer
    # slew and load first, since a rerouted net can pass a pin's limit (run final-2: one flop input at 348 ps)
    repair_design -slew_margin $eco_slew_margin
    repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
    repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves
    source [file join [file dirname [info script]] vt_budget.tcl]
    eco_port_buffers
    detailed_placement
    # the legalizer can put a new delay buffer on a rail end, or push a tree buffer there (run clock-1: six
    # delay buffers, clock-2: four buffers)
    puts "eco: [clear_supply_ends $block] clock buffers left on rail ends"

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
# hold buffers go in ahead of the register's input on estimated clocks, and stay on its setup paths once the
# routed tree has given hold its slack (run v10 of B0: 23 ps at out_data[68], where FF has 45 ps of hold
# slack left); a hold buffer at the input of a register that misses setup is taken out while the input's
# hold slack stays eco_unbuffer_reach above the buffer's delay at the fast corner
set eco_unbuffer_reach 5
proc eco_hold_unbuffer {} {
    global block eco_unbuffer_reach
    set removed 0
    for {set pass 0} {$pass < 3} {incr pass} {
        set doomed {}
        foreach pin [all_registers -data_pins] {
            set setup [get_property $pin slack_max]
            if {$setup eq "INF" || $setup >= 0} continue
            set driver [[[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm [get_property $pin lib_pin_name]] getNet]
            if {$driver eq "NULL"} continue
            set driver [$driver getFirstOutput]
            if {$driver eq "NULL"} continue
            set buffer [$driver getInst]
            if {![string match hold* [$buffer getName]] || ![string match BUF* [[$buffer getMaster] getName]]} continue
            set output [get_pins [$buffer getName]/Y]
            set input [get_pins [$buffer getName]/A]
            set delay [expr {[get_property $output arrival_min_fall] - [get_property $input arrival_min_fall]}]
            set hold [get_property $pin slack_min]
            if {$hold eq "INF" || $hold < $delay + $eco_unbuffer_reach} continue
            lappend doomed [$buffer getName]
        }
        if {![llength $doomed]} break
        remove_buffers [get_cells $doomed]
        incr removed [llength $doomed]
    }
    puts "eco: $removed hold buffers taken off setup paths"
}

# every input but the clocks meets a buffer or an inverter first: the repairs may take out the buffer that
# the placement stage put on a port (run final-2 lost that of rst_n, whose flops then met the port)
proc eco_port_buffers {} {
    global block eco_port_buffer
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk hclk}} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
            lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
        }
        if {![llength $loads]} continue
        lassign [$bterm getFirstPinLocation] found x y
        insert_buffer -buffer_cell $eco_port_buffer -load_pins [get_pins $loads] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name port_buffer -net_name port_buffer
        puts "eco: [$bterm getName] meets [llength $loads] pins that are no buffer; a buffer now stands between"
    }
}

for {set round 1} {$round <= $eco_rounds} {incr round} { eco_round $round }
write_db $out_dir/eco.odb
