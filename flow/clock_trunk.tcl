# trunk of clk: an H-tree of the largest buffers from the pin to a tap in each tile of the L
#
# The die is halved along its longer side, across first where the sides are equal, until each region is one
# tile: five levels on 8 by 4 tiles. The regions of the levels in clock_trunk_buffered that have sinks below
# them get a buffer at their centre. A buffer drives either the two halves of its region, or the four quarters
# through an H whose branches are equally long, so that every tap lies the same number of stages and the same
# length of wire below the pin. Regions without sinks, such as the notch, get nothing. The taps drive the gates,
# copies and free register buffers of clock_gates.tcl in their tiles through buffers that each drive at most
# clock_mid_sinks of them, and clock_leaves.tcl builds the leaves.

# macros with their halo, the notch and the stream register strip, which no trunk buffer may stand on
set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} continue
    set box [$inst getBBox]
    lappend blocked [list [expr {[ord::dbu_to_microns [$box xMin]] - $clock_trunk_clearance}] \
        [expr {[ord::dbu_to_microns [$box yMin]] - $clock_trunk_clearance}] \
        [expr {[ord::dbu_to_microns [$box xMax]] + $clock_trunk_clearance}] \
        [expr {[ord::dbu_to_microns [$box yMax]] + $clock_trunk_clearance}]]
}
lappend blocked [list -1 [expr {$notch_y - $clock_trunk_clearance}] [expr {$notch_x + $clock_trunk_clearance}] \
    [expr {$die_height + 1}]]
if {$stream_register_strip > 0} {
    lappend blocked [list [expr {$die_width - $stream_register_strip - $clock_trunk_clearance}] -1 \
        [expr {$die_width + 1}] [expr {$die_height + 1}]]
}

proc is_blocked {x y} {
    global blocked die_width die_height clock_trunk_clearance
    if {$x < $clock_trunk_clearance || $y < $clock_trunk_clearance || $x > $die_width - $clock_trunk_clearance
        || $y > $die_height - $clock_trunk_clearance} {
        return 1
    }
    foreach box $blocked {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 1 }
    }
    return 0
}

# the nearest point that is not blocked, searched on rings of growing distance
proc free_point {x y} {
    if {![is_blocked $x $y]} { return [list $x $y] }
    for {set reach 1.0} {$reach < 200} {set reach [expr {$reach + 1.0}]} {
        set best ""
        for {set step 0} {$step < 64} {incr step} {
            set angle [expr {$step * 3.14159265 / 32}]
            set candidate_x [expr {$x + $reach * cos($angle)}]
            set candidate_y [expr {$y + $reach * sin($angle)}]
            if {![is_blocked $candidate_x $candidate_y]} { return [list $candidate_x $candidate_y] }
        }
    }
    error "no free point near $x $y"
}

# each buffer drives a net of its own; the parent connects its input
set trunk_buffers {}
proc trunk_buffer {name master_name x y} {
    global block trunk_buffers
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    lassign [free_point $x $y] x y
    place_at $inst [list [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]
    lappend trunk_buffers $inst
    return $inst
}

# a buffer at the centroid of the pins that it drives
proc branch_buffer {name master_name pins} {
    global block
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    foreach pin $pins {
        $pin disconnect
        $pin connect $net
    }
    place_at $inst [centroid $pins]
    return $inst
}

proc trunk_region {column row columns rows level} {
    global tile_width tile_height tile_sinks clock_tap_buffer clock_trunk_buffer trunk_levels clock_trunk_buffered
    global clock_mid_sinks clock_mid_buffer
    set x [expr {($column + $columns / 2.0) * $tile_width}]
    set y [expr {($row + $rows / 2.0) * $tile_height}]
    set trunk_levels [expr {max($trunk_levels, $level)}]
    if {$columns == 1 && $rows == 1} {
        set tile [list $column $row]
        if {![dict exists $tile_sinks $tile]} { return {} }
        set sinks [dict get $tile_sinks $tile]
        if {$clock_tap_buffer eq ""} {
            # no tap: the mid buffers of the tile are the trunk's loads
            set points [lmap sink $sinks { lassign [$sink getAvgXY] found x y; list $sink $x $y }]
            set mids {}
            set index 0
            foreach part [split_sinks $points [expr {([llength $sinks] + $clock_mid_sinks - 1) / $clock_mid_sinks}]] {
                lappend mids [branch_buffer clk_mid_${column}_${row}_$index $clock_mid_buffer \
                    [lmap point $part { lindex $point 0 }]]
                incr index
            }
            return $mids
        }
        set tap [trunk_buffer clk_tap_${column}_$row $clock_tap_buffer $x $y]
        set net [[$tap findITerm Y] getNet]
        if {$clock_mid_sinks == 0} {
            foreach sink $sinks {
                $sink disconnect
                $sink connect $net
            }
            return [list $tap]
        }
        set points [lmap sink $sinks { lassign [$sink getAvgXY] found x y; list $sink $x $y }]
        set index 0
        foreach part [split_sinks $points [expr {([llength $sinks] + $clock_mid_sinks - 1) / $clock_mid_sinks}]] {
            set members [lmap point $part { lindex $point 0 }]
            set mid [branch_buffer clk_mid_${column}_${row}_$index $clock_mid_buffer $members]
            [$mid findITerm A] connect $net
            incr index
        }
        return [list $tap]
    }
    if {$columns * $tile_width > $rows * $tile_height} {
        set half [expr {$columns / 2}]
        set children [concat [trunk_region $column $row $half $rows [expr {$level + 1}]] \
            [trunk_region [expr {$column + $half}] $row [expr {$columns - $half}] $rows [expr {$level + 1}]]]
    } else {
        set half [expr {$rows / 2}]
        set children [concat [trunk_region $column $row $columns $half [expr {$level + 1}]] \
            [trunk_region $column [expr {$row + $half}] $columns [expr {$rows - $half}] [expr {$level + 1}]]]
    }
    if {![llength $children]} { return {} }
    if {$level ni $clock_trunk_buffered} { return $children }
    set buffer [trunk_buffer clk_trunk_${level}_${column}_$row $clock_trunk_buffer $x $y]
    set net [[$buffer findITerm Y] getNet]
    foreach child $children { [$child findITerm A] connect $net }
    return [list $buffer]
}

# sinks of each tile: the gates, their copies and the buffers of the free registers
set tile_sinks {}
dict for {tile names} $gate_tiles {
    foreach name $names {
        set inst [$block findInst $name]
        dict lappend tile_sinks $tile [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}]
    }
}

# the regions from the whole die down; the pin drives the buffer at the die's centre
set trunk_levels 0
set top [trunk_region 0 0 $clock_tap_columns $clock_tap_rows 0]
[[lindex $top 0] findITerm A] connect $clk_net
$clk_net setSigType CLOCK

set tap_nets {}
set trunk_nets clk
foreach inst $trunk_buffers {
    set net [[$inst findITerm Y] getNet]
    if {[string match clk_tap_* [$inst getName]]} {
        lappend tap_nets [$net getName]
    } else {
        lappend trunk_nets [$net getName]
    }
}
puts "clock trunk: [llength $trunk_buffers] buffers on [llength $clock_trunk_buffered] levels and\
    [llength $tap_nets] taps, $free_registers free registers"
puts "clock gates: $gates_before gates before copying, $gates_after after; largest spread\
    [format %.1f [tcl::mathfunc::max {*}$spread_before]] um before, [format %.1f [tcl::mathfunc::max {*}$spread_after]] um after"
