# spare cells for metal-only changes, one group at each point of a square grid over the L
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# rows by their lower edge
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    set row_height [expr {[$box yMax] - [$box yMin]}]
    set site_width [[$row getSite] getWidth]
}

# keep-outs: memories with their halo, blockages, and the stream register strip
set halo [ord::microns_to_dbu $macro_halo]
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {$stream_register_strip > 0} {
    lappend keepouts [list [ord::microns_to_dbu [expr {$die_width - $stream_register_strip}]] 0 \
        [ord::microns_to_dbu $die_width] [ord::microns_to_dbu $die_height]]
}

# a group stands in two rows, the second half of its cells above the first
set masters {}
set group_width 0
foreach {cell master} [concat tie $spare_tie $spare_group] {
    set found [[ord::get_db] findMaster ${master}_ASAP7_75t_L]
    if {$found eq "NULL"} { error "spare cell master ${master}_ASAP7_75t_L not in the libraries" }
    dict set masters $cell $found
    incr group_width [$found getWidth]
}
set layout {}
set offset 0
set level 0
set footprint 0
dict for {cell master} $masters {
    if {$level == 0 && 2 * $offset >= $group_width} {
        set offset 0
        set level 1
    }
    dict set layout $cell [list $offset $level]
    incr offset [$master getWidth]
    if {$offset > $footprint} { set footprint $offset }
}

proc row_at {y left right} {
    global rows
    if {![dict exists $rows $y]} { return "" }
    foreach span [dict get $rows $y] {
        lassign $span row_left row_right orient
        if {$row_left <= $left && $right <= $row_right} { return $orient }
    }
    return ""
}

proc clear_of {left bottom right top} {
    global keepouts
    foreach box $keepouts {
        lassign $box box_left box_bottom box_right box_top
        if {$left < $box_right && $box_left < $right && $bottom < $box_top && $box_bottom < $top} { return 0 }
    }
    return 1
}

# grid points, half a pitch in from the die's edges, each taken down to a row and a site
set pitch [ord::microns_to_dbu $spare_pitch]
set groups 0
set cells 0
set area 0
for {set point_y [expr {$pitch / 2}]} {$point_y < [ord::microns_to_dbu $die_height]} {incr point_y $pitch} {
    for {set point_x [expr {$pitch / 2}]} {$point_x < [ord::microns_to_dbu $die_width]} {incr point_x $pitch} {
        set x [expr {$point_x / $site_width * $site_width}]
        set y [expr {$point_y / $row_height * $row_height}]
        set right [expr {$x + $footprint}]
        set orients [list [row_at $y $x $right] [row_at [expr {$y + $row_height}] $x $right]]
        if {"" in $orients || ![clear_of $x $y $right [expr {$y + 2 * $row_height}]]} continue

        set low [odb::dbNet_create $block spare_${groups}_low]
        dict for {cell master} $masters {
            lassign [dict get $layout $cell] offset level
            set inst [odb::dbInst_create $block $master spare_${groups}_$cell]
            $inst setOrient [lindex $orients $level]
            $inst setLocation [expr {$x + $offset}] [expr {$y + $level * $row_height}]
            $inst setPlacementStatus PLACED
            incr cells
            set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        }
        foreach iterm [[$block findInst spare_${groups}_tie] getITerms] {
            if {[$iterm isOutputSignal]} { $iterm connect $low }
        }

        # the kit has no MUX2 cell, so the mux is an AO22 whose select drives B2 directly and A2 through
        # an inverter; with the select low, the output is A1
        set mux [$block findInst spare_${groups}_mux]
        set select [$block findInst spare_${groups}_mux_select]
        set select_n [odb::dbNet_create $block spare_${groups}_select_n]
        [$select findITerm Y] connect $select_n
        [$mux findITerm A2] connect $select_n

        # every other input held low, every output open
        foreach cell [dict keys $masters] {
            foreach iterm [[$block findInst spare_${groups}_$cell] getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} { $iterm connect $low }
            }
        }
        incr groups
    }
}
global_connect

set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]
puts [format "spare cells: %d groups of %d cells at %.2f um, %d cells of %.1f um2" $groups [dict size $masters] \
    $spare_pitch $cells [expr {double($area) / $dbu / $dbu}]]
