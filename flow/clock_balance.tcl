# Evens out the arrival of clk at the registers by delaying early branches of the tree.
#
# The tree builder balances its own tree well (about 19 ps at the slow corner), but the clock gates, the
# memories' taps, legalization and routing spread the registers' arrivals to about 50 ps, and the earliest
# registers include the output stream's registers along the east edge, whose paths from out_ready then miss.
# Each early branch gets a delay buffer ahead of the cell that drives it, chosen from the top of the tree
# down, so that a whole subtree moves with one buffer wherever its arrivals allow.
#
# The memories are clocked ahead of the registers on purpose (memory_clock_advance in stages.tcl), so they
# count here at their arrival plus that advance. Sourced by the clock tree stage on estimated wires and by the
# ECO stage on extracted ones; needs clock_arrival.tcl, the timing corner "slow" and the settings of stages.tcl.

proc balance_is_clock_cell {master} {
    regexp {^(BUF|HB|ICG)} $master
}

# the effective arrival of every sink of clk: registers as they are, memories plus their advance
proc balance_arrivals {} {
    global memory_clock_advance
    set arrivals {}
    foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
        # the core reset synchronizer's second stage is aimed ahead of the others (advance_reset_stage), so
        # that no evening out delays it again
        if {$::reset_stage_aim && [string match u_reset.second_stage* [get_full_name [get_cells -of_objects $pin]]]} continue
        set arrival [clock_arrival $pin clk slow]
        if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
            set arrival [expr {$arrival + $memory_clock_advance}]
        }
        # keys without the escapes of bus brackets, which the database and the timer write differently
        dict set arrivals [string map {\\ ""} [get_full_name $pin]] $arrival
    }
    return $arrivals
}

# earliest and latest effective arrival below a net, and the clock cells that it drives
proc balance_range {net arrivals} {
    global balance_ranges
    set name [$net getName]
    if {[dict exists $balance_ranges $name]} { return [dict get $balance_ranges $name] }
    set low 1e9
    set high -1e9
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[balance_is_clock_cell $master]} {
            set output ""
            foreach candidate [$inst getITerms] {
                if {[$candidate isOutputSignal]} { set output [$candidate getNet] }
            }
            if {$output eq "" || $output eq "NULL"} continue
            lassign [balance_range $output $arrivals] child_low child_high
        } else {
            set pin [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {![dict exists $arrivals $pin]} continue
            set child_low [dict get $arrivals $pin]
            set child_high $child_low
        }
        set low [expr {min($low, $child_low)}]
        set high [expr {max($high, $child_high)}]
    }
    dict set balance_ranges $name [list $low $high]
    return [list $low $high]
}

# a leaf whose registers all stand in the region of the output stream registers (place.tcl): these are aimed
# at the top of the window, because their paths start at out_ready, whose budget counts from the mean arrival
proc balance_stream_leaf {net} {
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set region [[$iterm getInst] getRegion]
        if {$region eq "NULL" || [$region getName] ne "stream_registers"} { return 0 }
        incr registers
    }
    expr {$registers > 0}
}

# the clock cells that drive registers or memories and no other clock cell: the leaves of the tree
proc balance_leaves {net} {
    set leaves {}
    set has_sinks 0
    set children {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[balance_is_clock_cell [[$inst getMaster] getName]]} {
            foreach candidate [$inst getITerms] {
                if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
                    lappend children [list $iterm [$candidate getNet]]
                }
            }
        } else {
            set has_sinks 1
        }
    }
    foreach child $children {
        lassign $child iterm output
        set below [balance_leaves $output]
        if {$below eq "none"} {
            lappend leaves [list $iterm $output]
        } else {
            lappend leaves {*}$below
        }
    }
    if {![llength $children]} { return none }
    return $leaves
}

# rounds of measuring and correcting. A leaf whose registers come before the window's floor gets a buffer at
# its input, from a ladder of buffers of rising delay; one that then passes the ceiling steps down the
# ladder, and one still early steps up. The ceiling is a high quantile of the first round's arrivals, so
# that a few late registers don't lift the whole tree, and the floor lies the window's width below it.
#
# A later call, in the second ECO round on a fresh extraction, passes the first call's ceiling, so that the
# window stays where it was and only the leaves that the reroute left early get a buffer, ahead of the one that
# they have. The ceiling of the last call is left in ::balance_ceiling.
proc balance_clock_tree {label window quantile rounds estimate {given_ceiling ""}} {
    global balance_ranges balance_ladder stream_clock_window
    set block [ord::get_db_block]
    set database [ord::get_db]
    set placed {}
    set delays {}
    foreach cell $balance_ladder { dict set delays $cell {} }
    for {set round 1} {$round <= $rounds} {incr round} {
        eval $estimate
        set arrivals [balance_arrivals]
        set sorted [lsort -real [dict values $arrivals]]
        if {$round == 1} {
            # the designed tree takes the ceiling from the registers alone, since its memories are aimed by their
            # taps and come later than the advance
            set registers $sorted
            if {[info exists ::balance_ceiling_registers]} {
                set registers [lsort -real [dict values [dict filter $arrivals script {pin arrival} {
                    expr {![string match *u_macro/clk $pin]} }]]]
            }
            set ceiling [lindex $registers [expr {int($quantile * ([llength $registers] - 1))}]]
            if {$given_ceiling ne ""} { set ceiling $given_ceiling }
            set ::balance_ceiling $ceiling
            set floor [expr {$ceiling - $window}]
        }
        set balance_ranges {}
        set added 0
        set moved 0
        set early 0
        set late 0
        foreach leaf [balance_leaves [$block findNet clk]] {
            lassign $leaf iterm output
            lassign [balance_range $output $arrivals] low high
            set key [$output getName]
            set leaf_floor [expr {[balance_stream_leaf $output] ? $ceiling - $stream_clock_window : $floor}]
            if {$low < $leaf_floor - 2} { incr early }
            if {$high > $ceiling + 2} { incr late }
            if {[dict exists $placed $key]} {
                lassign [dict get $placed $key] buffer step before
                set cell [lindex $balance_ladder $step]
                dict lappend delays $cell [expr {$low - $before}]
                set next $step
                if {$high > $ceiling + 2 && $step > 0} {
                    set next [expr {$step - 1}]
                } elseif {$low < $leaf_floor - 3 && $high < $ceiling - 3 && $step < [llength $balance_ladder] - 1} {
                    set next [expr {$step + 1}]
                }
                if {$next != $step} {
                    [$block findInst $buffer] swapMaster [$database findMaster [lindex $balance_ladder $next]]
                    dict set placed $key [list $buffer $next $before]
                    incr moved
                }
                continue
            }
            if {$low >= $leaf_floor - 2 || $high >= $ceiling} continue
            # the slowest step that the leaf has room for, by the delays seen so far
            set need [expr {$leaf_floor - $low}]
            set room [expr {$ceiling - $high}]
            set step 0
            for {set candidate 0} {$candidate < [llength $balance_ladder]} {incr candidate} {
                set seen [dict get $delays [lindex $balance_ladder $candidate]]
                set delay [expr {[llength $seen] ? [tcl::mathop::+ {*}$seen] / [llength $seen] : 10 + 4 * $candidate}]
                if {$delay <= min($need + 2, $room)} { set step $candidate }
            }
            set input "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            lassign [$iterm getAvgXY] found x y
            set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
            set buffer [insert_buffer -buffer_cell [lindex $balance_ladder $step] -load_pins [get_pins $input] \
                -location $location -buffer_name clock_balance -net_name clock_balance]
            dict set placed $key [list [get_full_name $buffer] $step $low]
            incr added
        }
        puts [format "clock balance %s: round %d, effective arrivals %.1f to %.1f ps, window %.1f to %.1f ps, %d leaves early, %d late, %d buffers added, %d resized" \
            $label $round [lindex $sorted 0] [lindex $sorted end] $floor $ceiling $early $late $added $moved]
        if {$added == 0 && $moved == 0} break
    }
    dict for {cell seen} $delays {
        if {[llength $seen]} {
            puts [format "clock balance %s: %s adds %.1f ps on average over %d leaves" $label $cell \
                [expr {[tcl::mathop::+ {*}$seen] / [llength $seen]}] [llength $seen]]
        }
    }
}

# The taps of the trunk are evened out before the leaves. Where the L or the load of a tile leaves a tap's
# latest register early, delay buffers go ahead of the tap, so that whole tiles move together and the leaves
# are left only with the spread inside their tiles. The ceiling is the latest tap of the first round.
proc balance_clock_taps {rounds estimate} {
    global balance_ranges balance_ladder clock_tap_buffer
    set balance_tap_pattern [expr {$clock_tap_buffer eq "" ? "clk_mid_*" : "clk_tap_*"}]
    set block [ord::get_db_block]
    set database [ord::get_db]
    set padded {}
    for {set round 1} {$round <= $rounds} {incr round} {
        eval $estimate
        set arrivals [dict filter [balance_arrivals] script {pin arrival} { expr {![string match *u_macro/clk $pin]} }]
        set balance_ranges {}
        set highs {}
        foreach inst [$block getInsts] {
            if {![string match $balance_tap_pattern [$inst getName]]} continue
            lassign [balance_range [[$inst findITerm Y] getNet] $arrivals] low high
            dict set highs [$inst getName] $high
        }
        if {$round == 1} { set ceiling [tcl::mathfunc::max {*}[dict values $highs]] }
        set added 0
        set moved 0
        dict for {tap high} $highs {
            set need [expr {$ceiling - $high}]
            set chain [expr {[dict exists $padded $tap] ? [dict get $padded $tap] : {}}]
            if {[llength $chain]} {
                lassign [lindex $chain end] buffer step
                set next $step
                if {$need < -2 && $step > 0} {
                    set next [expr {$step - 1}]
                } elseif {$need > 4 && $step < [llength $balance_ladder] - 1} {
                    set next [expr {$step + 1}]
                }
                if {$next != $step} {
                    [$block findInst $buffer] swapMaster [$database findMaster [lindex $balance_ladder $next]]
                    lset chain end [list $buffer $next]
                    dict set padded $tap $chain
                    incr moved
                    continue
                }
                if {$need <= 4} continue
            } elseif {$need <= 4} {
                continue
            }
            # a new buffer ahead of the tap, or ahead of the last one of its chain
            set step 0
            for {set candidate 0} {$candidate < [llength $balance_ladder]} {incr candidate} {
                if {10 + 4 * $candidate <= $need + 2} { set step $candidate }
            }
            set input [expr {[llength $chain] ? "[lindex $chain end 0]/A" : "$tap/A"}]
            lassign [[$block findInst $tap] getLocation] x y
            set buffer [insert_buffer -buffer_cell [lindex $balance_ladder $step] -load_pins [get_pins $input] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clock_tap_delay \
                -net_name clock_tap_delay]
            lappend chain [list [get_full_name $buffer] $step]
            dict set padded $tap $chain
            incr added
        }
        set sorted [lsort -real [dict values $highs]]
        puts [format "clock balance taps: round %d, latest register of a tap %.1f to %.1f ps, ceiling %.1f ps,\
            %d buffers added, %d resized" $round [lindex $sorted 0] [lindex $sorted end] $ceiling $added $moved]
        if {$added == 0 && $moved == 0} break
    }
}

# The core reset synchronizer's second stage launches out_valid and rec_ready, whose budgets count from the
# registers' mean arrival, with 300 ps or more of logic and wire on the way (design review DR20). Its clock pin
# is aimed reset_stage_lead ps ahead of the registers' mean: where it arrives later, or those outputs have less
# setup slack than the margin where one is given, the pin moves up the tree, one buffer at a time. It comes no
# earlier than the earliest register, memories aside, or, where that is the later bound, reset_stage_skew ps
# after the latest one, so that it never widens the skew beyond that. Where it comes below that floor, after a
# step up or since an evening out raised the earliest register, buffers of the evening out's ladder go between
# its net and the pin, fastest first and stepping up the ladder, until the pin comes back above the floor. It runs after the evening out, which leaves this register
# out. The hold and removal margin that this takes from the paths that it launches is left to the hold repair
# that follows. Returns the clock nets whose pins changed.
# the core reset synchronizer's second stage; the repairs may give its tied pin a tie cell named after it
proc reset_stage_register {} {
    foreach cell [get_cells u_reset.second_stage*] {
        if {[get_pins -quiet [get_full_name $cell]/CLK] ne ""} { return $cell }
    }
    error "no register u_reset.second_stage"
}

proc advance_reset_stage {label estimate margin} {
    global reset_stage_lead reset_stage_skew balance_ladder reset_stage_aim
    if {!$reset_stage_aim} { return [advance_reset_stage_to_mean $label $estimate $margin] }
    set block [ord::get_db_block]
    set database [ord::get_db]
    eval $estimate
    set cells [reset_stage_register]
    set name "[get_full_name $cells]/CLK"
    set arrivals {}
    foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
        if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        if {[get_full_name $pin] eq $name} continue
        lappend arrivals [clock_arrival $pin clk slow]
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set floor [expr {min($earliest, $latest - $reset_stage_skew)}]
    set target [expr {max($floor, $mean - $reset_stage_lead)}]
    set stage [$block findInst [get_full_name $cells]]
    set pin [$stage findITerm CLK]
    set start [clock_arrival [get_pins $name] clk slow]
    set touched {}
    set slack_of {{} {get_property [lindex [find_timing_paths -to [get_ports {out_valid rec_ready}] -path_delay max] 0] slack}}
    while {1} {
        set arrival [clock_arrival [get_pins $name] clk slow]
        set driver [[$pin getNet] getFirstOutput]
        if {($arrival <= $target + 1 && ($margin eq "" || [apply $slack_of] >= $margin)) || $driver eq "NULL"
            || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        set previous [$pin getNet]
        set upper [[[$driver getInst] findITerm A] getNet]
        $pin disconnect
        $pin connect $upper
        lappend touched $previous $upper
        eval $estimate
        if {[clock_arrival [get_pins $name] clk slow] < $floor} break
    }
    # below the floor, after a step up or since the evening out raised the earliest register: ladder buffers go
    # between the pin's net and the pin, until it comes back above it
    set chain 0
    while {[clock_arrival [get_pins $name] clk slow] < $floor && $chain < 3} {
        lappend touched [$pin getNet]
        lassign [$stage getLocation] x y
        set buffer [insert_buffer -buffer_cell [lindex $balance_ladder 0] -load_pins [get_pins $name] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name reset_clock \
            -net_name reset_clock]
        incr chain
        eval $estimate
        foreach cell [lrange $balance_ladder 1 end] {
            if {[clock_arrival [get_pins $name] clk slow] >= $floor} break
            [$block findInst [get_full_name $buffer]] swapMaster [$database findMaster $cell]
            eval $estimate
        }
        lappend touched [$pin getNet]
    }
    set slack [apply $slack_of]
    puts [format "clock balance %s: reset synchronizer's second stage from %.1f to %.1f ps, aimed at %.1f ps, registers' mean %.1f ps, earliest %.1f ps, latest %.1f ps, floor %.1f ps, out_valid and rec_ready %.1f ps" \
        $label $start [clock_arrival [get_pins $name] clk slow] $target $mean $earliest $latest $floor $slack]
    return [lsort -unique $touched]
}

# The method before reset_stage_aim, which B0 keeps (flow/sstb_b0.tcl): the pin moves up the tree while it arrives
# after the registers' mean, or while out_valid and rec_ready have less setup slack than the margin where one is
# given, and goes back one step if it comes before the earliest register; the evening out counts this register
# like any other.
proc advance_reset_stage_to_mean {label estimate margin} {
    set block [ord::get_db_block]
    eval $estimate
    set arrivals {}
    foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
        if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        lappend arrivals [clock_arrival $pin clk slow]
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set floor [tcl::mathfunc::min {*}$arrivals]
    set stage [$block findInst [get_full_name [reset_stage_register]]]
    set name "[get_full_name [reset_stage_register]]/CLK"
    set pin [$stage findITerm CLK]
    set start [clock_arrival [get_pins $name] clk slow]
    set touched {}
    while {1} {
        set arrival [clock_arrival [get_pins $name] clk slow]
        set driver [[$pin getNet] getFirstOutput]
        set slack [get_property [lindex [find_timing_paths -to [get_ports {out_valid rec_ready}] -path_delay max] 0] slack]
        if {($arrival <= $mean && ($margin eq "" || $slack >= $margin)) || $driver eq "NULL"
            || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        set previous [$pin getNet]
        set upper [[[$driver getInst] findITerm A] getNet]
        $pin disconnect
        $pin connect $upper
        eval $estimate
        if {[clock_arrival [get_pins $name] clk slow] < $floor} {
            $pin disconnect
            $pin connect $previous
            eval $estimate
            break
        }
        lappend touched $previous $upper
    }
    set slack [get_property [lindex [find_timing_paths -to [get_ports {out_valid rec_ready}] -path_delay max] 0] slack]
    puts [format "clock balance %s: reset synchronizer's second stage from %.1f to %.1f ps, registers' mean %.1f ps, earliest %.1f ps, out_valid and rec_ready %.1f ps" \
        $label $start [clock_arrival [get_pins $name] clk slow] $mean $floor $slack]
    return [lsort -unique $touched]
}
