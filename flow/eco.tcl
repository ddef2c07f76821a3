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
# the designed trunk of clk keeps to its layers, which the database does not hold
if {[llength [get_nets -quiet clk_trunk_*]]} {
    set_net_routing -layers $clock_trunk_layers [get_nets {clk clk_trunk_*}]
}

# timing on the extracted routes; the port budgets count from the registers' mean clock arrival, which the
# constraints look up when they are read, so with eco_constraints_again they are read again on the extracted wires
proc eco_extract {} {
    global platform eco_constraints_again
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    if {$eco_constraints_again} {
        read_sdc $::env(SDC_FILE)
        set_propagated_clock [all_clocks]
    }
}
eco_extract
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
    global eco_hold_margin clock_supply_ends eco_rebalance
    if {$round > 1} {
        eco_extract
        puts "eco: round $round starts at [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps of setup"
    }
    set places {}
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
    }

    remove_fillers
    global_route -start_incremental
    if {$round == 1} {
        if {!$clock_supply_ends} { eco_supply_ends }
        balance_clock_tree eco $clock_balance_window $clock_balance_quantile 2 {}
    } elseif {$eco_rebalance && $round == 2} {
        balance_clock_tree eco $clock_balance_window $clock_balance_quantile 1 {} $::balance_ceiling
    }
    # the reset synchronizer's outputs read their slack on a fresh extraction from the second round on
    set advanced [advance_reset_stage eco {} $eco_setup_margin]
    eco_capture_skew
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
    if {$clock_supply_ends} { puts "eco: [clear_supply_ends $block] clock buffers left on rail ends" }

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

# with clock_supply_ends at 0 (stages.tcl): a large clock buffer switches every cycle, and between the end
# of a row and the last M5 strap before it the row's M1 and M2 rails are fed from one side only (run final-3: a BUFx24 4 um east of the last strap of its
# row, beside a memory's halo, read 3.03% of VSS drop); a BUFx16f or BUFx24 more than eco_supply_reach um
# beyond that strap moves to its far side, eco_supply_gap um from it
set eco_supply_gap 0.5
set eco_supply_reach 2.7
set eco_supply_cells {BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
proc eco_supply_ends {} {
    global block eco_supply_cells eco_supply_gap eco_supply_reach
    set straps {}
    foreach supply {VDD VSS} {
        foreach swire [[$block findNet $supply] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getDX] > [$box getDY]} continue
                lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
            }
        }
    }
    set rows [lmap row [$block getRows] { set box [$row getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
    set gap [ord::microns_to_dbu $eco_supply_gap]
    set reach [ord::microns_to_dbu $eco_supply_reach]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] ni $eco_supply_cells} continue
        set box [$inst getBBox]
        set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach row $rows {
            lassign $row row_x0 row_y0 row_x1 row_y1
            if {$center_y < $row_y0 || $center_y > $row_y1 || $center_x < $row_x0 || $center_x > $row_x1} continue
            set west ""
            set east ""
            foreach strap $straps {
                lassign $strap x y0 y1
                if {$y0 > $row_y0 || $y1 < $row_y1 || $x < $row_x0 || $x > $row_x1} continue
                if {$x <= $center_x && ($west eq "" || $x > $west)} { set west $x }
                if {$x >= $center_x && ($east eq "" || $x < $east)} { set east $x }
            }
            if {$west ne "" && $east ne ""} break
            lassign [$inst getLocation] x y
            # within half the straps' pitch of the last strap, the rail's one-sided feed costs little
            if {$east eq "" && $west ne "" && $center_x - $west > $reach} {
                set x [expr {$west - $gap - [$master getWidth]}]
            } elseif {$west eq "" && $east ne "" && $east - $center_x > $reach} {
                set x [expr {$east + $gap}]
            } else {
                break
            }
            $inst setLocation $x $y
            puts "eco: [$inst getName] ([$master getName]) stood beyond its row's last M5 strap and moves to x [ord::dbu_to_microns $x] um"
            break
        }
    }
}

# every input but the clocks meets a buffer or an inverter first: the repairs may take out the buffer that
# the placement stage put on a port (run final-2 lost that of rst_n, whose flops then met the port)
# Registers that capture one of eco_capture_skew_ports and miss setup from it by the margin get their clock
# later, each through a buffer of its own ahead of its clock pin, by no more than the setup slack of the paths
# that the register itself launches leaves above the margin, since the stream registers that capture out_ready
# also launch the outputs (design review DR20), and no later than the bound below. The port budgets count from
# the registers' mean arrival, and these registers came up to 39 ps before it (run final-14: out_ready to
# u_writer.out_block_end, -4.68 ps). The buffer is the fastest of the evening out's ladder whose delay, as the
# evening out measured them, covers the shortfall, or else the slowest that fits; the hold repair that follows
# takes what this costs. Returns the number of buffers.
proc eco_capture_skew {} {
    global eco_capture_skew_ports eco_setup_margin eco_capture_skew_delays eco_capture_skew_reach
    if {![llength $eco_capture_skew_ports]} { return 0 }
    set block [ord::get_db_block]
    # no register comes later than the latest one did, nor more than eco_capture_skew_reach after the mean, so
    # that the skew does not grow and sign-off's clocks check, which holds registers on port paths to 30 ps of
    # the mean, still passes (run final-15 without this bound: 347 registers, the latest 43 ps after the mean)
    set arrivals {}
    foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
        if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        lappend arrivals [clock_arrival $pin clk slow]
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set cap [expr {min([tcl::mathfunc::max {*}$arrivals], $mean + $eco_capture_skew_reach)}]
    set done {}
    set added 0
    set short 0
    foreach path [find_timing_paths -from [get_ports $eco_capture_skew_ports] -path_delay max -group_path_count 1000 \
            -endpoint_path_count 1 -slack_max $eco_setup_margin] {
        set endpoint [get_property $path endpoint]
        if {[catch {get_cells -of_objects $endpoint} cell] || ![llength $cell]} continue
        # registers only: a clock gate's clock carries its whole branch
        if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} continue
        set name [get_full_name $cell]
        if {$name in $done} continue
        lappend done $name
        set clock_pin [get_pins -quiet $name/CLK]
        if {![llength $clock_pin]} continue
        set driver [[[$block findInst $name] findITerm CLK] getNet]
        if {[string match port_skew* [$driver getName]]} continue
        set need [expr {$eco_setup_margin - [get_property $path slack]}]
        set launched [lindex [find_timing_paths -from $cell -path_delay max] 0]
        set room [expr {[llength $launched] ? [get_property $launched slack] - $eco_setup_margin : 1e9}]
        set room [expr {min($room, $cap - [clock_arrival $clock_pin clk slow])}]
        # the fastest buffer that covers the shortfall, else the slowest that the room allows
        set chosen ""
        set fitting ""
        foreach {buffer delay} $eco_capture_skew_delays {
            if {$delay <= $room} { set fitting $buffer }
            if {$delay >= $need && $delay <= $room} { set chosen $buffer; break }
        }
        if {$chosen eq ""} {
            if {$fitting eq ""} continue
            set chosen $fitting
            incr short
        }
        lassign [[$block findInst $name] getLocation] x y
        insert_buffer -buffer_cell $chosen -load_pins $clock_pin \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name port_skew -net_name port_skew
        incr added
    }
    puts [format "eco: %d registers that capture %s clocked later, %d of them by less than they miss; mean %.1f ps, none after %.1f ps" \
        $added $eco_capture_skew_ports $short $mean $cap]
    return $added
}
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
