# leaves of clk: below each gate, copy and free register buffer, the registers are split into clusters of at
# most clock_leaf_registers, each driven by a leaf buffer at its centroid, sized by the cluster's registers in
# steps of eight
#
# A cluster is cut in two along the wider side of its box, in proportion to the leaves that each side gets,
# until each part has one leaf. Every gate gets at least one leaf, so that no register lies a cell closer to
# the pin than the rest.

set leaf_count 0
dict for {tile names} $gate_tiles {
    foreach name $names {
        set inst [$block findInst $name]
        set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
        set net [[$inst findITerm $output] getNet]
        set points {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [$iterm getAvgXY] found x y
            lappend points [list $iterm $x $y]
        }
        set parts [expr {([llength $points] + $clock_leaf_registers - 1) / $clock_leaf_registers}]
        # the gate or buffer is sized to its leaves, so that its stage takes about the same time everywhere
        set ladder [expr {$output eq "GCLK" ? $clock_gate_ladder : $clock_free_ladder}]
        $inst swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {min($parts, [llength $ladder]) - 1}]]]
        foreach cluster [split_sinks $points $parts] {
            set leaf_name clk_leaf_$leaf_count
            incr leaf_count
            set size [expr {min([llength $clock_leaf_ladder], ([llength $cluster] + 7) / 8) - 1}]
            set leaf [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_leaf_ladder $size]] $leaf_name]
            [$leaf findITerm A] connect $net
            set leaf_net [odb::dbNet_create $block $leaf_name]
            $leaf_net setSigType CLOCK
            [$leaf findITerm Y] connect $leaf_net
            set members [lmap point $cluster { lindex $point 0 }]
            foreach iterm $members {
                $iterm disconnect
                $iterm connect $leaf_net
            }
            place_at $leaf [centroid $members]
        }
    }
}
puts "clock leaves: $leaf_count leaf buffers of at most $clock_leaf_registers registers"
