# rail ends of the rows: the stretch from a row's end to the nearest M5 strap that crosses the whole row,
# where the row's M1 and M2 rails are fed from one side only
proc supply_ends {block} {
    set straps {}
    foreach supply {VDD VSS} {
        foreach swire [[$block findNet $supply] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getDX] > [$box getDY]} continue
                lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
            }
        }
    }

    set ends {}
    foreach row [$block getRows] {
        set site [[$row getSite] getWidth]
        set box [$row getBBox]
        set row_x0 [$box xMin]
        set row_y0 [$box yMin]
        set row_x1 [$box xMax]
        set row_y1 [$box yMax]
        set first ""
        set last ""
        foreach strap $straps {
            lassign $strap x y0 y1
            if {$y0 > $row_y0 || $y1 < $row_y1 || $x < $row_x0 || $x > $row_x1} continue
            if {$first eq "" || $x < $first} { set first $x }
            if {$last eq "" || $x > $last} { set last $x }
        }
        if {$first eq ""} {
            lappend ends [list $row_x0 $row_y0 $row_x1 $row_y1 none $row_x0 $row_x1 $site $row_x1 $row_x0]
            continue
        }
        set row [list $row_x0 $row_x1 $site $first $last]
        if {$first > $row_x0} { lappend ends [list $row_x0 $row_y0 $first $row_y1 west {*}$row] }
        if {$last < $row_x1} { lappend ends [list $last $row_y0 $row_x1 $row_y1 east {*}$row] }
    }
    return $ends
}

# every buffer of the clock networks, from the clock ports down through buffers and clock gates
proc clock_buffers {block} {
    set buffers {}
    set nets {}
    foreach port {clk hclk} { lappend nets [[$block findBTerm $port] getNet] }
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|HB|ICG)} $master]} continue
            if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
            if {![string match ICG* $master]} { lappend buffers $inst }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return $buffers
}

# clock buffers that stand wholly on a rail end, each with its end
proc clock_buffers_on_supply_ends {block} {
    set ends [supply_ends $block]
    set found {}
    foreach inst [clock_buffers $block] {
        set box [$inst getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach end $ends {
            lassign $end x0 y0 x1 y1
            if {$y > $y0 && $y < $y1 && [$box xMin] >= $x0 && [$box xMax] <= $x1} {
                lappend found [list $inst $end]
                break
            }
        }
    }
    return $found
}

# the nearest site in the buffer's row where it reaches the fed span between the row's first and last strap,
# clear of fixed cells such as taps
proc strap_site {inst end blocked} {
    lassign $end x0 y0 x1 y1 side row_x0 row_x1 site first last
    set width [[$inst getMaster] getWidth]
    set aim [expr {$side eq "west" ? $first - $width / 2 : $last - $width / 2}]
    set middle [expr {$row_x0 + round(($aim - $row_x0) / double($site)) * $site}]
    for {set step 0} {$step < 80} {incr step} {
        foreach x [list [expr {$middle + $step * $site}] [expr {$middle - $step * $site}]] {
            if {$x < $row_x0 || $x + $width > $row_x1 || $x + $width <= $first || $x >= $last} continue
            set clear 1
            foreach box $blocked {
                lassign $box bx0 by0 bx1 by1
                if {$by1 > $y0 && $by0 < $y1 && $bx1 > $x && $bx0 < $x + $width} { set clear 0; break }
            }
            if {$clear} { return $x }
        }
    }
    return ""
}

# a placed cell of the buffer's width or more, off every rail end and within a few rows of the buffer
proc fed_cell {block inst ends_by_row} {
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 1e12
    foreach candidate [$block getInsts] {
        if {[$candidate getPlacementStatus] ne "PLACED"} continue
        set master [$candidate getMaster]
        if {[$master getWidth] < $width || [$master getType] ne "CORE"} continue
        if {[regexp {^(BUF|HB|ICG|TAP|DECAP|FILLER)} [$master getName]]} continue
        lassign [$candidate getLocation] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {abs($cy - $y) > 4 * $height || $distance >= $best_distance} continue
        set box [$candidate getBBox]
        set on_end 0
        if {[dict exists $ends_by_row $cy]} {
            foreach end [dict get $ends_by_row $cy] {
                lassign $end x0 y0 x1 y1
                if {[$box xMin] >= $x0 && [$box xMax] <= $x1} { set on_end 1; break }
            }
        }
        if {$on_end} continue
        set best $candidate
        set best_distance $distance
    }
    return $best
}

# clock buffers on rail ends move onto the strap of their row; one that the legalizer puts back, for want of
# room there, changes places with a cell off the ends nearby
proc clear_supply_ends {block} {
    set found [clock_buffers_on_supply_ends $block]
    if {![llength $found]} { return 0 }
    set blocked {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed]} {
            set box [$inst getBBox]
            lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach entry $found {
        lassign $entry inst end
        if {[lindex $end 4] eq "none"} continue
        set x [strap_site $inst $end $blocked]
        if {$x ne ""} { $inst setLocation $x [lindex $end 1] }
    }
    detailed_placement
    set left [clock_buffers_on_supply_ends $block]
    puts "supply ends: [llength $found] clock buffers on rail ends moved onto their strap, [llength $left] put back"
    if {![llength $left]} { return 0 }

    set ends_by_row {}
    foreach end [supply_ends $block] { dict lappend ends_by_row [lindex $end 1] $end }
    foreach entry $left {
        set inst [lindex $entry 0]
        set other [fed_cell $block $inst $ends_by_row]
        if {$other eq ""} continue
        lassign [$inst getLocation] x y
        set orient [$inst getOrient]
        $inst setLocation {*}[$other getLocation]
        $inst setOrient [$other getOrient]
        $other setLocation $x $y
        $other setOrient $orient
        puts "supply ends: [$inst getName] changes places with [$other getName]"
    }
    detailed_placement
    return [llength [clock_buffers_on_supply_ends $block]]
}
