# once the tree is built, each chain visits the flops of one leaf net in a row: neighbours in the chain then
# share their clock path up to the leaf, which removes most of the hold fixes that shift paths would need
set block [ord::get_db_block]

# flops whose scan input a net reaches, directly or through the buffers and inverter pairs that repair put
# on it; an odd count of inverters would turn the chain's polarity and is refused
proc scan_loads {net {inversions 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SI"} {
            if {$inversions % 2} { error "odd count of inverters ahead of [$inst getName]/SI" }
            lappend found $inst
        } elseif {[regexp {^(BUF|HB)} $master]} {
            lappend found {*}[scan_loads [[$inst findITerm Y] getNet] $inversions]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            lappend found {*}[scan_loads [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
        }
    }
    return $found
}

proc reaches_port {net port} {
    if {$port in [$net getBTerms]} { return 1 }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} continue
        if {[reaches_port [[$inst findITerm Y] getNet] $port]} { return 1 }
    }
    return 0
}

set report [open $::env(OUT_DIR)/cts_scan_chains.rpt w]
puts $report "chain domain flops first last leaves"

for {set index 0} {$index < 8} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set chain {}
    while {1} {
        set next [scan_loads $net]
        if {[llength $next] > 1} { error "chain $index forks at [$net getName]" }
        if {![llength $next]} break
        lappend chain $next
        set net [[$next findITerm QN] getNet]
    }
    if {![reaches_port $net [$block findBTerm "scan_out\[$index\]"]]} { error "chain $index does not end at scan_out\[$index\]" }

    # the last flop stays last, since it was chosen as no synchronizer's first stage
    set last [lindex $chain end]
    set position 0
    set leaves {}
    foreach inst [lrange $chain 0 end-1] {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $position $inst]
        incr position
    }
    set ranked {}
    dict for {leaf members} $leaves {
        set mean [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 0 }]] / double([llength $members])}]
        lappend ranked [list $mean [lmap member $members { lindex $member 1 }]]
    }
    set order {}
    foreach item [lsort -real -index 0 $ranked] { lappend order {*}[lindex $item 1] }
    lappend order $last
    if {[llength $order] != [llength $chain]} { error "chain $index lost flops in the reorder" }

    # the chain starts on the net that fed its first flop, behind the port's buffer
    set net [[[lindex $chain 0] findITerm SI] getNet]
    foreach inst $order {
        set pin [$inst findITerm SI]
        $pin disconnect
        $pin connect $net
        set net [[$inst findITerm QN] getNet]
    }
    if {![reaches_port $net [$block findBTerm "scan_out\[$index\]"]]} { error "chain $index no longer ends at scan_out\[$index\]" }

    puts $report [list $index [expr {$index < 7 ? "clk" : "hclk"}] [llength $order] [[lindex $order 0] getName] \
        [[lindex $order end] getName] [dict size $leaves]]
}
close $report
