set timing_corners {slow SS}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_arrival.tcl]

read_db $::env(DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints flow.sdc]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# parasitics
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics "extracted, from [file tail $::env(SPEF)]"
} else {
    estimate_parasitics -placement
    set parasitics "ESTIMATED from placement (estimate_parasitics -placement), no SPEF read"
}

proc microns {value} {
    ord::dbu_to_microns $value
}

# the timer and the database escape bus brackets differently
proc plain_name {name} {
    string map {\\ ""} $name
}

proc is_buffer {master} {
    regexp {^(BUF|HB|INV)} $master
}

proc is_gate {master} {
    string match ICG* $master
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# clock input of a tree cell: CLK of a gate, the one input of a buffer
proc clock_input {inst} {
    set master [[$inst getMaster] getName]
    if {[is_gate $master]} { return [$inst findITerm CLK] }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    if {[llength $inputs] != 1} { error "$master at [$inst getName] is no clock buffer" }
    return [lindex $inputs 0]
}

# routed length of a net: each wire segment's long side less its width, vias left out (dbWire getLength).
# A net without routed wires gets the half-perimeter of its pins instead.
proc net_length {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} { return [list [microns [$wire getLength]] routed] }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} { lappend xs $x; lappend ys $y }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} { lappend xs $x; lappend ys $y }
    }
    if {[llength $xs] < 2} { return [list 0.0 half-perimeter] }
    set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    list [microns $length] half-perimeter
}

# arrival in tenths of a picosecond, so that the stages of a path add up exactly to its sink
proc tenths {pin} {
    expr {round(10.0 * [clock_arrival $pin clk slow])}
}

proc iterm_pin {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# registers of each clock at SS, memories apart
set registers {}
set memories 0
foreach clock [all_clocks] {
    set clock_name [get_full_name $clock]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
            incr memories
            continue
        }
        dict set registers [plain_name [get_full_name $pin]] \
            [list $clock_name [clock_arrival $pin $clock_name slow]]
    }
}
set arrivals {}
dict for {name register} $registers {
    lassign $register clock_name arrival
    if {$clock_name eq "clk"} { dict set arrivals $name $arrival }
}
if {![dict size $arrivals]} { error "no register of clk" }

# walk of each tree from its clock pin: every sink with its innermost gate, the buffers between that gate
# and the sink, and the cells between the pin and the sink
set sinks {}
set gate_info {}
proc walk {net clock_name gate below depth} {
    global sinks gate_info
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set output [output_net $inst]
        if {[is_gate $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            set name [plain_name [$inst getName]]
            dict set gate_info $name [list $master $clock_name $depth $gate]
            if {$output ne "NULL"} { walk $output $clock_name $name 0 [expr {$depth + 1}] }
        } elseif {[is_buffer $master]} {
            if {$output ne "NULL"} { walk $output $clock_name $gate [expr {$below + 1}] [expr {$depth + 1}] }
        } else {
            set name [plain_name "[$inst getName]/[[$iterm getMTerm] getName]"]
            dict set sinks $name [list $iterm $clock_name $gate $below $depth]
        }
    }
}
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        walk [[$block findBTerm [get_full_name $port]] getNet] [get_full_name $clock] "" 0 0
    }
}

# every register must be reached, and every clock gate
set unreached {}
foreach name [dict keys $registers] {
    if {![dict exists $sinks $name]} { lappend unreached $name }
}
if {[llength $unreached]} {
    error "[llength $unreached] registers not reached from their clock pin, such as [lindex $unreached 0]"
}
foreach inst [$block getInsts] {
    if {[is_gate [[$inst getMaster] getName]] && ![dict exists $gate_info [plain_name [$inst getName]]]} {
        error "clock gate [$inst getName] not reached from a clock pin"
    }
}
set other_count [expr {[dict size $sinks] - [dict size $registers]}]

set report [open $::env(REPORT) w]
puts $report "clock trees, generated by flow/clock_tree_read.tcl"
puts $report "database $::env(DB), revision [file tail $::env(REV_FILE)]"
puts $report "corner SS, parasitics $parasitics"
foreach clock [all_clocks] {
    set clock_name [get_full_name $clock]
    set values {}
    dict for {name register} $registers {
        if {[lindex $register 0] eq $clock_name} { lappend values [lindex $register 1] }
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts $report [format "registers of %s %d, arrival %.1f to %.1f ps, skew %.1f ps" $clock_name [llength $values] \
        $low $high [expr {$high - $low}]]
}
puts $report "other clock sinks $other_count (memories $memories)"
puts $report "arrival: the clock pin's rising arrival, midway between early and late"
puts $report "wire length: of the whole net that the cell drives, each routed segment's long side less its width,\
    vias left out; a net without routed wires shows the half-perimeter of its pins"

# latest and earliest registers of clk, traced back to the pin
set latest ""
set earliest ""
dict for {name arrival} $arrivals {
    if {$latest eq "" || $arrival > [dict get $arrivals $latest]} { set latest $name }
    if {$earliest eq "" || $arrival < [dict get $arrivals $earliest]} { set earliest $name }
}

foreach {label name} [list latest $latest earliest $earliest] {
    set sink [lindex [dict get $sinks $name] 0]
    set stages {}
    set net [$sink getNet]
    set next_pin [iterm_pin $sink]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} {
            if {[llength [$net getBTerms]] != 1} { error "no driver of [$net getName]" }
            set port [get_ports [[lindex [$net getBTerms] 0] getName]]
            set stages [linsert $stages 0 [list "[get_full_name $port] (input)" port 0 [tenths $port] \
                [tenths $next_pin] $net]]
            break
        }
        set inst [$driver getInst]
        set input [clock_input $inst]
        set input_pin [iterm_pin $input]
        set stages [linsert $stages 0 [list [plain_name [$inst getName]] [[$inst getMaster] getName] \
            [tenths $input_pin] [tenths [iterm_pin $driver]] [tenths $next_pin] $net]]
        set next_pin $input_pin
        set net [$input getNet]
    }

    set arrival [tenths [iterm_pin $sink]]
    puts $report ""
    puts $report [format "%s register of clk: %s at %.1f ps" $label $name [expr {$arrival / 10.0}]]
    puts $report [format "%8s %8s %10s %9s  %-22s %s" cell_ps wire_ps arrival_ps wire_um master "cell, net"]
    set cell_sum 0
    set wire_sum 0
    set length_sum 0.0
    foreach stage $stages {
        lassign $stage cell master input output next net
        set cell_delay [expr {$output - $input}]
        set wire_delay [expr {$next - $output}]
        incr cell_sum $cell_delay
        incr wire_sum $wire_delay
        lassign [net_length $net] length kind
        set length_sum [expr {$length_sum + $length}]
        set mark [expr {$kind eq "routed" ? "" : " (half-perimeter)"}]
        puts $report [format "%8.1f %8.1f %10.1f %9.1f  %-22s %s, %s%s" [expr {$cell_delay / 10.0}] \
            [expr {$wire_delay / 10.0}] [expr {$next / 10.0}] $length $master $cell [plain_name [$net getName]] $mark]
    }
    set sink_inst [$sink getInst]
    puts $report [format "%8s %8s %10.1f %9s  %-22s %s" - - [expr {$arrival / 10.0}] - \
        [[$sink_inst getMaster] getName] [plain_name [$sink_inst getName]]]
    if {$cell_sum + $wire_sum != $arrival} {
        error "stages of $name add up to [expr {($cell_sum + $wire_sum) / 10.0}] ps, not [expr {$arrival / 10.0}] ps"
    }
    puts $report [format "%8.1f %8.1f %10.1f %9.1f  total of %d cells and their wires" [expr {$cell_sum / 10.0}] \
        [expr {$wire_sum / 10.0}] [expr {$arrival / 10.0}] $length_sum [expr {[llength $stages] - 1}]]
}

# registers of each gate, and the free ones of each clock
set groups {}
dict for {name sink} $sinks {
    if {![dict exists $registers $name]} continue
    lassign $sink iterm clock_name gate below depth
    lassign [$iterm getAvgXY] found x y
    set key [expr {$gate eq "" ? "free $clock_name" : $gate}]
    dict lappend groups $key [list $x $y $below $depth [lindex [dict get $registers $name] 1]]
}

proc group_summary {members} {
    set xs [lmap member $members { lindex $member 0 }]
    set ys [lmap member $members { lindex $member 1 }]
    set x0 [microns [tcl::mathfunc::min {*}$xs]]
    set y0 [microns [tcl::mathfunc::min {*}$ys]]
    set x1 [microns [tcl::mathfunc::max {*}$xs]]
    set y1 [microns [tcl::mathfunc::max {*}$ys]]
    set below [tcl::mathfunc::max {*}[lmap member $members { lindex $member 2 }]]
    set depth [tcl::mathfunc::max {*}[lmap member $members { lindex $member 3 }]]
    set late [tcl::mathfunc::max {*}[lmap member $members { lindex $member 4 }]]
    list [llength $members] [expr {$x1 - $x0}] [expr {$y1 - $y0}] $x0 $y0 $x1 $y1 $below $depth $late
}

set rows {}
dict for {gate info} $gate_info {
    lassign $info master clock_name above outer
    if {[dict exists $groups $gate]} {
        set summary [group_summary [dict get $groups $gate]]
    } else {
        set summary {0 0 0 0 0 0 0 0 0 0}
    }
    set spread [expr {max([lindex $summary 1], [lindex $summary 2])}]
    lappend rows [list $gate $master $clock_name $above $outer $spread {*}$summary]
}
set rows [lsort -real -decreasing -index 5 $rows]

set table {}
lappend table "clock gates, largest spread first"
lappend table "spread: the larger of the width and the height of the box of the gate's register clock pins"
lappend table "above: cells from the clock pin to the gate; below: buffers from the gate to its deepest register"
lappend table [format "%9s %9s %8s %9s %-31s %5s %5s %10s %5s  %s" registers spread_um width_um height_um \
    "box_um (x0 y0 x1 y1)" above below latest_ps clock gate]
foreach row $rows {
    lassign $row gate master clock_name above outer spread count width height x0 y0 x1 y1 below depth late
    set box [format "%7.1f %7.1f %7.1f %7.1f" $x0 $y0 $x1 $y1]
    set inside [expr {$outer eq "" ? "" : " (below $outer)"}]
    lappend table [format "%9d %9.1f %8.1f %9.1f %-31s %5d %5d %10.1f %5s  %s%s" $count $spread $width $height $box \
        $above $below $late $clock_name $gate $inside]
}
puts $report ""
puts $report [join $table \n]
if {[info exists ::env(GATE_TABLE)] && $::env(GATE_TABLE) ne ""} {
    set file [open $::env(GATE_TABLE) w]
    puts $file "clock gates of $::env(DB) at SS, parasitics $parasitics, generated by flow/clock_tree_read.tcl"
    puts $file [join $table \n]
    close $file
}

# summary of each clock
puts $report ""
foreach clock [all_clocks] {
    set clock_name [get_full_name $clock]
    set clock_rows [lsearch -all -inline -exact -index 2 $rows $clock_name]
    set total 0
    dict for {name register} $registers {
        if {[lindex $register 0] eq $clock_name} { incr total }
    }
    if {[dict exists $groups "free $clock_name"]} {
        lassign [group_summary [dict get $groups "free $clock_name"]] count width height x0 y0 x1 y1 below depth late
        puts $report [format "%s: free registers %d, box %.1f x %.1f um from (%.1f, %.1f) to (%.1f, %.1f),\
            deepest %d cells below the clock pin, latest %.1f ps" $clock_name $count $width $height $x0 $y0 $x1 $y1 \
            $depth $late]
    } else {
        puts $report "$clock_name: free registers 0"
    }
    if {![llength $clock_rows]} {
        puts $report "$clock_name: gates 0, registers behind gates 0 of $total"
        continue
    }
    set spreads [lsort -real [lmap row $clock_rows { lindex $row 5 }]]
    set count [llength $spreads]
    set middle [expr {$count / 2}]
    if {$count % 2} {
        set median [lindex $spreads $middle]
    } else {
        set median [expr {([lindex $spreads $middle - 1] + [lindex $spreads $middle]) / 2.0}]
    }
    set gated [tcl::mathop::+ {*}[lmap row $clock_rows { lindex $row 6 }]]
    set nested [llength [lsearch -all -not -exact -index 4 $clock_rows ""]]
    set wide 0
    foreach spread $spreads {
        if {$spread > 60} { incr wide }
    }
    set masters [lsort -unique [lmap row $clock_rows { lindex $row 1 }]]
    puts $report [format "%s: gates %d (%s), %d of them below another gate; registers behind gates %d of %d;\
        spread median %.1f um, max %.1f um (%s); gates spread over 60 um %d" $clock_name $count [join $masters ", "] \
        $nested $gated $total $median [lindex $spreads end] [lindex $clock_rows 0 0] $wide]
}
close $report
