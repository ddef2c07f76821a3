set block [ord::get_db_block]

proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { error "no driver on clock net [$net getName]" }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            error "clock of [$inst getName] passes [$cell getName] ($master)"
        }
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# each chain runs up the west half of its region and back down the east half, in serpentines through bands
# of 10 um, so both of its ends lie near the test pins on the south edge
proc snake {insts upwards} {
    set band [ord::microns_to_dbu 10]
    set rows {}
    foreach inst $insts {
        lassign [centre $inst] x y
        dict lappend rows [expr {$y / $band}] [list $x $inst]
    }
    set order {}
    set forward 1
    foreach key [lsort -integer [expr {$upwards ? "-increasing" : "-decreasing"}] [dict keys $rows]] {
        set row [lsort -integer -index 0 [dict get $rows $key]]
        if {!$forward} { set row [lreverse $row] }
        foreach item $row { lappend order [lindex $item 1] }
        set forward [expr {!$forward}]
    }
    return $order
}

proc u_turn {insts} {
    set by_x [lsort -integer -index 0 [lmap inst $insts { list [lindex [centre $inst] 0] $inst }]]
    set half [expr {[llength $by_x] / 2}]
    set west [lmap item [lrange $by_x 0 [expr {$half - 1}]] { lindex $item 1 }]
    set east [lmap item [lrange $by_x $half end] { lindex $item 1 }]
    concat [snake $west 1] [snake $east 0]
}

# chains 0 to 6 on clk, in vertical stripes of equal count, and chain 7 on hclk
set core {}
set fabric {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    switch [clock_port $inst] {
        clk { lappend core $inst }
        hclk { lappend fabric $inst }
        default { error "scan flop [$inst getName] is on no functional clock" }
    }
}

set stripes 7
set by_x [lsort -integer -index 0 [lmap inst $core { list [lindex [centre $inst] 0] $inst }]]
set per_chain [expr {int(ceil([llength $by_x] / double($stripes)))}]
set chains {}
for {set chain 0} {$chain < $stripes} {incr chain} {
    set part [lrange $by_x [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    lappend chains [u_turn [lmap item $part { lindex $item 1 }]]
}
lappend chains [u_turn $fabric]

# a chain must not end on a flop that captures from another domain (a synchronizer's first stage)
proc captures_crossing {inst domain} {
    foreach cell [get_fanin -to [get_pins [$inst getName]/D] -startpoints_only -only_cells] {
        set source [[ord::get_db_block] findInst [get_full_name $cell]]
        if {$source eq "NULL" || ![string match SDFH* [[$source getMaster] getName]]} continue
        if {[clock_port $source] ne $domain} { return 1 }
    }
    return 0
}

set stitched {}
set index 0
foreach chain $chains {
    set domain [expr {$index < 7 ? "clk" : "hclk"}]
    set last [expr {[llength $chain] - 1}]
    while {[captures_crossing [lindex $chain $last] $domain]} { incr last -1 }
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $chain {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
    }

    # the tie cell that held scan_out low goes
    set port [$block findBTerm "scan_out\[$index\]"]
    set tied [$port getNet]
    foreach iterm [$tied getITerms] { odb::dbInst_destroy [$iterm getInst] }
    $port connect $net
    odb::dbNet_destroy $tied

    lappend stitched [list $index $domain [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
}

set report [open $::env(OUT_DIR)/scan_chains.rpt w]
puts $report "chain domain flops first last"
foreach row $stitched { puts $report $row }
close $report
