source [file join [file dirname [info script]] setup.tcl]

set out_dir $::env(OUT_DIR)
read_db $out_dir/place.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer 0.25

# trial route, kept even where it overflows so that the map shows where
global_route -allow_congestion -verbose -congestion_report_file $out_dir/groute_congestion.rpt
write_guides $out_dir/groute.guide

# horizontal tracks across vertical cuts of the upper arm
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set arm_bottom [ord::microns_to_dbu $notch_y]
set arm_top [ord::microns_to_dbu $die_height]

# cuts: at the notch's inner corner, through the intake, through the middle of each block buffer macro and
# through the output writer; each goes through the middle of a gcell, so that every guide crossing it counts once
set places [list [expr {$notch_x + 2.0}] [expr {0.40 * $outline_width}] [expr {0.90 * $outline_width}]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
    set box [$inst getBBox]
    lappend places [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set gcell_x [lsort -integer [[$block getGCellGrid] getGridX]]
set cuts {}
foreach place $places {
    set x [ord::microns_to_dbu $place]
    if {$x >= [ord::microns_to_dbu $die_width]} continue
    set left [lindex $gcell_x 0]
    foreach edge $gcell_x { if {$edge <= $x} { set left $edge } }
    set right [lindex $gcell_x [expr {[lsearch -exact $gcell_x $left] + 1}]]
    lappend cuts [expr {($left + $right) / 2}]
}
set cuts [lsort -integer -unique $cuts]

set report [open $out_dir/groute_cuts.rpt w]
puts $report [format "%-8s %-5s %7s %7s %7s %7s %7s %6s" x_um layer tracks macros power free demand use]
foreach cut $cuts {
    foreach layer_name {M2 M4 M6} {
        set layer [$tech findLayer $layer_name]
        set grid [$block findTrackGrid $layer]
        set pitch [$layer getPitch]
        set in_arm {}
        foreach y [$grid getGridY] { if {$y >= $arm_bottom && $y <= $arm_top} { lappend in_arm $y } }

        set blocked_by_macro {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {![$master isBlock]} continue
            if {$layer ni [lmap shape [$master getObstructions] { $shape getTechLayer }]} continue
            set box [$inst getBBox]
            if {[$box xMin] >= $cut || [$box xMax] <= $cut} continue
            foreach y $in_arm { if {$y >= [$box yMin] && $y <= [$box yMax]} { dict set blocked_by_macro $y 1 } }
        }

        set blocked_by_power {}
        foreach net_name {VDD VSS} {
            foreach wire [[$block findNet $net_name] getSWires] {
                foreach box [$wire getWires] {
                    if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                    if {[$box xMin] >= $cut || [$box xMax] <= $cut} continue
                    foreach y $in_arm {
                        if {[dict exists $blocked_by_macro $y]} continue
                        if {$y > [$box yMin] - $pitch / 2 && $y < [$box yMax] + $pitch / 2} { dict set blocked_by_power $y 1 }
                    }
                }
            }
        }

        set demand 0
        foreach net [$block getNets] {
            if {[$net isSpecial]} continue
            foreach guide [$net getGuides] {
                if {[$guide getLayer] ne $layer} continue
                set box [$guide getBox]
                if {[$box xMin] < $cut && [$box xMax] > $cut && [$box yMin] >= $arm_bottom && [$box yMax] <= $arm_top} { incr demand }
            }
        }

        set total [llength $in_arm]
        set free [expr {$total - [dict size $blocked_by_macro] - [dict size $blocked_by_power]}]
        puts $report [format "%-8.1f %-5s %7d %7d %7d %7d %7d %5.0f%%" [ord::dbu_to_microns $cut] $layer_name $total \
            [dict size $blocked_by_macro] [dict size $blocked_by_power] $free $demand [expr {$free ? 100.0 * $demand / $free : 0}]]
    }
}
close $report

# timing on the trial routes
estimate_parasitics -global_routing
report_wns > $out_dir/groute_slack.rpt
report_tns >> $out_dir/groute_slack.rpt
report_checks -path_delay max -path_group clk -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 > $out_dir/groute_paths.rpt
report_checks -path_delay max -path_group hclk -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 >> $out_dir/groute_paths.rpt
