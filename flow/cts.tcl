set timing_corners {slow SS typical TT fast FF}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] stages.tcl]

set out_dir $::env(OUT_DIR)
read_db $out_dir/place.odb
set block [ord::get_db_block]
# the layout tool's own settings, if the make include names them
if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDF*_ASAP7* ICG*_ASAP7*}
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

# clock wires run on M4 to M7; the platform's estimate assumes thin lower metal
set_wire_rc -clock -layer M5

# the memories' clock pins come off the tree while it is built and go back onto the register tree after,
# because the builder otherwise clocks them from a macro tree of its own, well ahead of the registers
set memory_clocks {}
set memory_taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} continue
    set pin [$inst findITerm clk]
    dict set memory_clocks [$inst getName] [[$pin getNet] getName]
    $pin disconnect
}

# clock gates of the stronger SLVT cell, which drive their branches faster than the RTL's gate
if {$clock_gate_cell ne $clock_gate_rtl_cell} {
    set gate_master [[ord::get_db] findMaster $clock_gate_cell]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $clock_gate_rtl_cell} { $inst swapMaster $gate_master }
    }
    detailed_placement
}

# tree of SLVT buffers, whose insertion delay is about a tenth below LVT's
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL -buf_list $clock_buffers -max_skew $clock_skew_target \
    {*}$clock_tree_options
source [file join [file dirname [info script]] supply_ends.tcl]
puts "clock tree: [llength [clock_buffers_on_supply_ends $block]] tree buffers on rail ends"

# each memory takes its clock from the tree net nearby whose arrival comes closest to the registers' mean
# less an advance: the memories need 50 ps of hold at their inputs, and their read paths are the longest
source [file join [file dirname [info script]] clock_arrival.tcl]
estimate_parasitics -placement
set arrivals [lmap pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] { clock_arrival $pin clk slow }]
set memory_clock_target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $memory_clock_advance}]
puts "clock tree: register mean [format %.1f [expr {$memory_clock_target + $memory_clock_advance}]] ps, memory target [format %.1f $memory_clock_target] ps"

# a tap must lie on the free-running tree: clock gates end the walk up to the root
proc clock_root {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return [$net getName] }
        set cell [$driver getInst]
        if {![string match BUF* [[$cell getMaster] getName]]} { return [$net getName] }
        set net [[$cell findITerm A] getNet]
    }
}

set taps {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {![string match BUF* [[$driver getMaster] getName]]} continue
        set pin [get_pins [$driver getName]/[[$iterm getMTerm] getName]]
        if {[clock_root $net] ne "clk"} continue
        if {[catch {clock_arrival $pin clk slow} arrival]} continue
        lassign [$iterm getAvgXY] found x y
        lappend taps [list $net $arrival $x $y]
    }
}

# a buffer of its own beside each memory's clock pin keeps the memory's load off the tap
proc register_spread {label} {
    estimate_parasitics -placement
    set arrivals [lmap pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] { clock_arrival $pin clk slow }]
    puts [format "clock tree: %s, registers of clk from %.1f to %.1f ps at the slow corner" $label \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

proc best_tap {taps pin_x pin_y aim} {
    global memory_clock_reach memory_clock_wire
    set best ""
    set best_score 1e9
    foreach tap $taps {
        lassign $tap net arrival x y
        set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
        if {$distance > $memory_clock_reach} continue
        set score [expr {abs($arrival + $memory_clock_wire * $distance - $aim)}]
        if {$score < $best_score} { set best_score $score; set best [list $net $arrival $distance] }
    }
    return $best
}

dict for {name root} $memory_clocks {
    set inst [$block findInst $name]
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best [best_tap $taps $pin_x $pin_y [expr {$memory_clock_target - $memory_clock_buffer_delay}]]
    if {$best eq ""} { error "no clock net within $memory_clock_reach um of $name" }
    lassign $best net arrival distance
    $pin connect $net
    set location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]]
    set buffer [insert_buffer -buffer_cell $memory_clock_buffer -load_pins [get_pins $name/clk] -location $location \
        -buffer_name memory_clock -net_name memory_clock]
    dict set memory_taps $name [list [get_full_name $buffer] $arrival $pin_x $pin_y]
}
detailed_placement

# the buffer's own delay varies with its place and load, so each memory's tap is chosen again from the
# arrival that it got
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    dict for {name tap} $memory_taps {
        lassign $tap buffer tap_arrival pin_x pin_y
        set error [expr {[clock_arrival [get_pins $name/clk] clk slow] - $memory_clock_target}]
        if {abs($error) < 10} continue
        set best [best_tap $taps $pin_x $pin_y [expr {$tap_arrival - $error}]]
        if {$best eq ""} continue
        lassign $best net arrival distance
        puts [format "clock tree: %s %+.1f ps off, tap %s at %.1f ps" $name $error [$net getName] $arrival]
        set input [[$block findInst $buffer] findITerm A]
        $input disconnect
        $input connect $net
        dict set memory_taps $name [list $buffer $arrival $pin_x $pin_y]
    }
}
register_spread "memories joined"
foreach name [dict keys $memory_clocks] {
    puts [format "clock tree: %s clocked at %.1f ps" $name [clock_arrival [get_pins $name/clk] clk slow]]
}

source [file join [file dirname [info script]] scan_reorder.tcl]

# port budgets follow the tree: the constraints count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# clock buffers stay off the rail ends that one M5 strap feeds, where a large one read the worst drop of the
# block (run final-3). They move onto the strap before the tree is balanced, so that the balancing sees
# their delays; blocking the ends while the tree was built left 38 ps of skew (run cts-icg-2).
if {$clock_supply_ends} { puts "clock tree: [clear_supply_ends $block] clock buffers left on rail ends" }

# the early leaves of the tree get delay buffers, so that the registers' arrivals close up
source [file join [file dirname [info script]] clock_balance.tcl]
balance_clock_tree cts $clock_balance_window $clock_balance_quantile $clock_balance_rounds {estimate_parasitics -placement}
detailed_placement
if {$clock_supply_ends} { puts "clock tree: [clear_supply_ends $block] delay buffers left on rail ends" }
register_spread "tree balanced"

# the core reset synchronizer's second stage, which launches out_valid and rec_ready, no later than the mean
advance_reset_stage cts {estimate_parasitics -placement} {}

# repair at every corner, hold with a margin for the routes to come
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
register_spread "setup repaired"
repair_timing -hold -hold_margin $hold_margin
detailed_placement
register_spread "hold repaired"
if {$clock_supply_ends} {
    puts "clock tree: [clear_supply_ends $block] clock buffers left on rail ends at the end of the stage"
}
check_placement

write_db $out_dir/cts.odb

# reports
estimate_parasitics -placement
set clock_report $out_dir/cts_clock.rpt
source [file join [file dirname [info script]] clock_report.tcl]
report_wns > $out_dir/cts_slack.rpt
report_tns >> $out_dir/cts_slack.rpt
report_worst_slack -min >> $out_dir/cts_slack.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew capacitance fanout} \
    -digits 1 > $out_dir/cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $out_dir/cts_paths.rpt
# the ports whose budgets follow the tree: out_ready into the stream registers, out_offset out of them, and the
# outputs that the core reset synchronizer launches
report_checks -path_delay max -from [get_ports out_ready] -digits 1 > $out_dir/cts_ports.rpt
report_checks -path_delay max -to [get_ports {out_offset[*]}] -digits 1 >> $out_dir/cts_ports.rpt
report_checks -path_delay max -to [get_ports {out_valid rec_ready}] -group_path_count 2 -endpoint_path_count 1 \
    -digits 1 >> $out_dir/cts_ports.rpt
set mix_report $out_dir/cts_cells.rpt
source [file join [file dirname [info script]] cell_mix.tcl]
