# the clock nets alone, routed with their rules and extracted, so that the tree is judged on its wires rather
# than on the estimate, which prices every clock wire at M5's resistance and capacitance
#
# The other signal nets are made special for the routers' sake, which then leave them alone, and are made
# ordinary again at once. Their missing wires leave them open, which the extraction is told to accept.

proc route_clock_nets {} {
    global platform
    set block [ord::get_db_block]
    set held {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} continue
        $net setSpecial
        lappend held $net
    }
    global_route -allow_congestion
    detailed_route -no_timing
    foreach net $held { $net clearSpecial }
    extract_parasitics -for_timing -allow_connection_faults -ext_model_file $platform/rcx_patterns.rules
}

# wires and guides off again, before cells move
proc unroute_clock_nets {} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        $net clearGuides
    }
}

# arrival at the input of each buffer of the trunk
proc trunk_arrivals {buffers} {
    set arrivals {}
    foreach inst $buffers {
        dict set arrivals [$inst getName] [clock_arrival [get_pins [$inst getName]/A] clk slow]
    }
    return $arrivals
}

# each stage from a trunk buffer's input to the next one's, by level, estimated against extracted
proc write_trunk_report {file_name buffers estimated extracted} {
    set stages {}
    foreach inst $buffers {
        set name [$inst getName]
        regexp {^clk_(trunk_\d+|tap)} $name -> level
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            dict lappend stages "pin to $level" [list $name ""]
            continue
        }
        # delay buffers ahead of a tap count with its stage
        set parent [$driver getInst]
        while {![dict exists $extracted [$parent getName]]} {
            set parent [[[[$parent findITerm A] getNet] getFirstOutput] getInst]
        }
        dict lappend stages "to $level" [list $name [$parent getName]]
    }
    set out [open $file_name w]
    puts $out [format "%-14s %6s  %-26s  %-26s" stage count "estimated min/mean/max ps" "extracted min/mean/max ps"]
    dict for {stage pairs} $stages {
        set row [format "%-14s %6d" $stage [llength $pairs]]
        foreach arrivals [list $estimated $extracted] {
            set delays {}
            foreach pair $pairs {
                lassign $pair child parent
                set start [expr {$parent eq "" ? 0.0 : [dict get $arrivals $parent]}]
                lappend delays [expr {[dict get $arrivals $child] - $start}]
            }
            append row [format "  %7.1f %7.1f %7.1f   " [tcl::mathfunc::min {*}$delays] \
                [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}] [tcl::mathfunc::max {*}$delays]]
        }
        puts $out $row
    }
    close $out
}

# arrivals of clk at the slow corner at the inputs of each level of the tree
proc report_clock_levels {file_name} {
    set levels {trunk {} tap {} mid {} gate {} free {} leaf {} register {}}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[regexp {^clk_(trunk|tap|mid|free|leaf)_} $name -> level]} {
            dict lappend levels $level [get_pins $name/A]
        } elseif {[string match ICG* $master] && [[[$inst findITerm CLK] getNet] getSigType] eq "CLOCK"} {
            dict lappend levels gate [get_pins $name/CLK]
        }
    }
    dict set levels register [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins]
    set out [open $file_name w]
    puts $out [format "%-9s %6s %8s %8s %8s %8s %8s" level pins min p10 median p90 max]
    dict for {level pins} $levels {
        set arrivals {}
        foreach pin $pins {
            if {![catch {clock_arrival $pin clk slow} arrival]} { lappend arrivals $arrival }
        }
        if {![llength $arrivals]} continue
        set arrivals [lsort -real $arrivals]
        set count [llength $arrivals]
        puts $out [format "%-9s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $level $count [lindex $arrivals 0] \
            [lindex $arrivals [expr {$count / 10}]] [lindex $arrivals [expr {$count / 2}]] \
            [lindex $arrivals [expr {9 * $count / 10}]] [lindex $arrivals end]]
    }
    close $out
}
