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
}

# gates copied by tile, and the trunk down to the taps
source [file join [file dirname [info script]] clock_gates.tcl]
source [file join [file dirname [info script]] clock_trunk.tcl]
source [file join [file dirname [info script]] clock_leaves.tcl]
global_connect
detailed_placement

set_dont_touch [get_cells clk_trunk_*]
set_dont_touch [get_nets [lsearch -all -inline -not [lrange $trunk_nets 1 end] clk_trunk_[lindex $clock_trunk_buffered end]_*]]

# trunk wires wider than the layer's own and twice as far apart, on the two top layers, since one 150 um run of
# M7 at its own width takes 28 ps
create_ndr -name clock_trunk -width [list [string map {- :} $clock_trunk_layers] *$clock_trunk_width] \
    -spacing [list [string map {- :} $clock_trunk_layers] *2]
foreach name $trunk_nets { assign_ndr -ndr clock_trunk -net $name }
set_net_routing -layers $clock_trunk_layers [get_nets $trunk_nets]

# the tree of hclk and of its gates, of SLVT buffers, whose insertion delay is about a tenth below LVT's
set hclk_nets hclk
foreach iterm [[$block findNet hclk] getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend hclk_nets [[[$inst findITerm GCLK] getNet] getName] }
}
clock_tree_synthesis -clk_nets $hclk_nets -root_buf BUFx24_ASAP7_75t_SL -buf_list $clock_buffers \
    -max_skew $clock_skew_target {*}$clock_tree_options
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] supply_ends.tcl]
puts "clock tree: [llength [clock_buffers_on_supply_ends $block]] tree buffers on rail ends"

# from here the tree is timed on its routed and extracted wires
source [file join [file dirname [info script]] clock_route.tcl]
source [file join [file dirname [info script]] clock_arrival.tcl]
proc reroute_clock_nets {} {
    unroute_clock_nets
    detailed_placement
    route_clock_nets
}
route_clock_nets
report_clock_levels $out_dir/cts_clock_levels_built.rpt

# whole tiles moved together first, where the L leaves a tap early
source [file join [file dirname [info script]] clock_balance.tcl]
set ::balance_ceiling_registers 1
balance_clock_taps 4 reroute_clock_nets
report_clock_levels $out_dir/cts_clock_levels_taps.rpt
set arrivals [lmap pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] { clock_arrival $pin clk slow }]
puts [format "clock tree: registers of clk from %.1f to %.1f ps at the slow corner, routed" \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

# each memory takes its clock from the tree net nearby whose arrival comes closest to the registers' mean
# less an advance: the memories need 50 ps of hold at their inputs, and their read paths are the longest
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

# a memory takes its clock from a mid buffer's net nearby, which drives a few gates, and not from the trunk
set taps {}
foreach net [$block getNets] {
    if {![string match clk_mid_* [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {[catch {clock_arrival [get_pins [[$driver getInst] getName]/Y] clk slow} arrival]} continue
    lassign [$driver getAvgXY] found x y
    lappend taps [list $net $arrival $x $y]
}

# a buffer of its own beside each memory's clock pin keeps the memory's load off the tap
proc register_spread {label} {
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
        if {$score < $best_score} { set best_score $score; set best [list $net $arrival $distance $x $y] }
    }
    return $best
}

dict for {name root} $memory_clocks {
    set inst [$block findInst $name]
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best [best_tap $taps $pin_x $pin_y [expr {$memory_clock_target - $clock_memory_buffer_delay}]]
    if {$best eq ""} { error "no clock net within $memory_clock_reach um of $name" }
    lassign $best net arrival distance tap_x tap_y
    $pin connect $net
    set location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]]
    set buffer [insert_buffer -buffer_cell $clock_memory_buffer -load_pins [get_pins $name/clk] -location $location \
        -buffer_name memory_clock -net_name memory_clock]
    dict set memory_taps $name [list [get_full_name $buffer] $arrival $pin_x $pin_y]
}

# the buffer's own delay varies with its place and load, so each memory's tap is chosen again from the
# arrival that it got
for {set round 0} {$round < 3} {incr round} {
    reroute_clock_nets
    dict for {name tap} $memory_taps {
        lassign $tap buffer tap_arrival pin_x pin_y
        set error [expr {[clock_arrival [get_pins $name/clk] clk slow] - $memory_clock_target}]
        if {abs($error) < 10} continue
        set best [best_tap $taps $pin_x $pin_y [expr {$tap_arrival - $error}]]
        if {$best eq ""} continue
        lassign $best net arrival distance tap_x tap_y
        puts [format "clock tree: %s %+.1f ps off, tap %s at %.1f ps" $name $error [$net getName] $arrival]
        set input [[$block findInst $buffer] findITerm A]
        $input disconnect
        $input connect $net
        dict set memory_taps $name [list $buffer $arrival $pin_x $pin_y]
    }
}
reroute_clock_nets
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
balance_clock_tree cts $clock_balance_window $clock_balance_quantile $clock_balance_rounds reroute_clock_nets
if {$clock_supply_ends} { puts "clock tree: [clear_supply_ends $block] delay buffers left on rail ends" }
reroute_clock_nets
register_spread "tree balanced"

# repair at every corner on estimated wires, hold with a margin for the routes to come
unroute_clock_nets
detailed_placement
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

# the tree as built, on its routed and extracted wires, and the trunk's stages also as estimated
route_clock_nets
set extracted [trunk_arrivals $trunk_buffers]
set clock_report $out_dir/cts_clock.rpt
source [file join [file dirname [info script]] clock_report.tcl]
report_checks -path_delay max -from [get_ports out_ready] -digits 1 > $out_dir/cts_ports.rpt
report_checks -path_delay max -to [get_ports {out_offset[*]}] -digits 1 >> $out_dir/cts_ports.rpt
report_checks -path_delay max -to [get_ports {out_valid rec_ready}] -group_path_count 2 -endpoint_path_count 1 \
    -digits 1 >> $out_dir/cts_ports.rpt
unroute_clock_nets
estimate_parasitics -placement
write_trunk_report $out_dir/cts_trunk.rpt $trunk_buffers [trunk_arrivals $trunk_buffers] $extracted

write_db $out_dir/cts.odb

# reports on estimated wires
report_wns > $out_dir/cts_slack.rpt
report_tns >> $out_dir/cts_slack.rpt
report_worst_slack -min >> $out_dir/cts_slack.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew capacitance fanout} \
    -digits 1 > $out_dir/cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $out_dir/cts_paths.rpt
set mix_report $out_dir/cts_cells.rpt
source [file join [file dirname [info script]] cell_mix.tcl]
