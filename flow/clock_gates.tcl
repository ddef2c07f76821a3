# clock gates of clk, copied by tile so that each copy stands among its own registers
#
# A gate's registers are grouped by the tile of the trunk (clock_trunk.tcl) that they stand in. A group of
# fewer than clock_clone_registers joins the nearest larger group, so that no copy drives a handful of
# registers far from the rest, and a group of more than clock_gate_registers is split by place. The gate keeps
# its largest group, every other group gets a copy with the same enable and test enable, and each gate and copy
# moves to the centroid of its registers. The registers that
# no gate drives get a buffer in each tile in place of a gate, so that every register lies the same number
# of cells below the pin.

proc tile_of {x y} {
    global tile_width tile_height clock_tap_columns clock_tap_rows
    set column [expr {min($clock_tap_columns - 1, max(0, int([ord::dbu_to_microns $x] / $tile_width)))}]
    set row [expr {min($clock_tap_rows - 1, max(0, int([ord::dbu_to_microns $y] / $tile_height)))}]
    return [list $column $row]
}

proc centroid {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $iterms]
    list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
}

# larger side of the box around the pins, in microns
proc iterm_spread {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    ord::dbu_to_microns [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}

# points {iterm x y} cut in two along the wider side of their box, in proportion to the parts that each
# side gets, until there are as many parts as asked
proc split_sinks {points parts} {
    if {$parts <= 1} { return [list $points] }
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set first_parts [expr {$parts / 2}]
    set cut [expr {round([llength $sorted] * $first_parts / double($parts))}]
    concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $first_parts] \
        [split_sinks [lrange $sorted $cut end] [expr {$parts - $first_parts}]]
}

proc place_at {inst location} {
    lassign $location x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

set tile_width [expr {$die_width / double($clock_tap_columns)}]
set tile_height [expr {$die_height / double($clock_tap_rows)}]

# gate name, then tile and centroid of each group: the tap of that tile drives the gate or its copy
set gate_tiles {}
set gates_before 0
set gates_after 0
set spread_before {}
set spread_after {}
set clk_net [$block findNet clk]

foreach iterm [$clk_net getITerms] {
    set gate [$iterm getInst]
    set master [$gate getMaster]
    if {![string match ICG* [$master getName]]} continue
    set gated [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach load [$gated getITerms] {
        if {[$load isInputSignal]} { lappend loads $load }
    }
    if {![llength $loads]} continue
    incr gates_before

    set groups {}
    foreach load $loads {
        lassign [$load getAvgXY] found x y
        dict lappend groups [tile_of $x $y] $load
    }
    lappend spread_before [iterm_spread $loads]

    # small groups join the nearest group that is large enough
    set large [dict filter $groups script {tile members} { expr {[llength $members] >= $clock_clone_registers} }]
    if {![dict size $large]} {
        set largest [lindex [lsort -integer -decreasing -index 1 [lmap {tile members} $groups { list $tile [llength $members] }]] 0 0]
        set large [dict create $largest [dict get $groups $largest]]
    }
    dict for {tile members} $groups {
        if {[dict exists $large $tile]} continue
        lassign [centroid $members] x y
        set nearest ""
        set nearest_distance 1e18
        dict for {other others} $large {
            lassign [centroid $others] other_x other_y
            set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
            if {$distance < $nearest_distance} {
                set nearest_distance $distance
                set nearest $other
            }
        }
        dict lappend large $nearest {*}$members
    }

    # groups above clock_gate_registers split by place, and the gate keeps the largest
    set parts {}
    dict for {tile members} $large {
        set points [lmap member $members { lassign [$member getAvgXY] found x y; list $member $x $y }]
        set count [expr {([llength $members] + $clock_gate_registers - 1) / $clock_gate_registers}]
        set index 0
        foreach part [split_sinks $points $count] {
            lappend parts [list $tile $index [lmap point $part { lindex $point 0 }]]
            incr index
        }
    }
    set first 1
    foreach entry [lsort -decreasing -command {apply {{a b} { expr {[llength [lindex $a 2]] - [llength [lindex $b 2]]} }}} $parts] {
        lassign $entry tile index members
        set location [centroid $members]
        if {$first} {
            set copy $gate
            set first 0
        } else {
            set name "[$gate getName]_[join $tile _]_$index"
            set copy [odb::dbInst_create $block $master $name]
            foreach pin {CLK ENA SE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
            set net [odb::dbNet_create $block "${name}_gclk"]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            foreach load $members {
                $load disconnect
                $load connect $net
            }
        }
        place_at $copy $location
        dict lappend gate_tiles $tile [$copy getName]
        lappend spread_after [iterm_spread $members]
        incr gates_after
    }
}

# a buffer in place of a gate for the free registers of each tile
set free_groups {}
foreach iterm [$clk_net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    dict lappend free_groups [tile_of $x $y] $iterm
}
set free_registers 0
dict for {tile members} $free_groups {
    set points [lmap member $members { lassign [$member getAvgXY] found x y; list $member $x $y }]
    set count [expr {([llength $members] + $clock_gate_registers - 1) / $clock_gate_registers}]
    set index 0
    foreach part [split_sinks $points $count] {
        set name clk_free_[join $tile _]_$index
        incr index
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_free_buffer] $name]
        [$buffer findITerm A] connect $clk_net
        set net [odb::dbNet_create $block $name]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        set part_members [lmap point $part { lindex $point 0 }]
        foreach load $part_members {
            $load disconnect
            $load connect $net
        }
        place_at $buffer [centroid $part_members]
        dict lappend gate_tiles $tile $name
        incr free_registers [llength $part_members]
    }
}
