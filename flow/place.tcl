source [file join [file dirname [info script]] setup.tcl]

set out_dir $::env(OUT_DIR)
read_db $out_dir/floorplan.odb
# the layout tool's own settings, if the make include names them
if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDF*_ASAP7* ICG*_ASAP7*}
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

# output stream registers stay in a strip along the east edge, beside their pins, so that out_ready reaches
# them over the edge alone; their data cones stretch west instead, where a whole cycle is left
if {$stream_register_strip > 0} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block stream_registers]
    odb::dbBox_create $region [ord::microns_to_dbu [expr {$die_width - $stream_register_strip}]] 0 \
        [ord::microns_to_dbu $die_width] [ord::microns_to_dbu $die_height]
    set members 0
    foreach port [get_ports -filter "direction == output" out_*] {
        set inst [[[$block findBTerm [get_full_name $port]] getNet] getFirstOutput]
        while {$inst ne "NULL"} {
            set inst [$inst getInst]
            $region addInst $inst
            incr members
            set master [$inst getMaster]
            if {[$master isSequential] || [llength [$inst getITerms]] > 4} break
            set inst [[[$inst findITerm A] getNet] getFirstOutput]
        }
    }
    puts "stream registers: $members cells in the east strip"
}

# first placement, for the scan order only
global_placement -density $place_density
source [file join [file dirname [info script]] scan_stitch.tcl]

# placement
buffer_ports
global_placement -timing_driven -routability_driven -density $place_density
source [file join [file dirname [info script]] spares.tcl]

estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring

estimate_parasitics -placement
repair_timing -setup
source [file join [file dirname [info script]] vt_budget.tcl]
detailed_placement
check_placement

write_db $out_dir/place.odb
write_def $out_dir/place.def

# reports
estimate_parasitics -placement
report_design_area > $out_dir/place_area.rpt
set mix_report $out_dir/place_cells.rpt
source [file join [file dirname [info script]] cell_mix.tcl]
report_wns > $out_dir/place_slack.rpt
report_tns >> $out_dir/place_slack.rpt
report_worst_slack -min >> $out_dir/place_slack.rpt
report_checks -path_delay max -path_group clk -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 > $out_dir/place_paths.rpt
report_checks -path_delay max -path_group hclk -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 >> $out_dir/place_paths.rpt
report_checks -path_delay max -path_group clk -group_path_count 2000 -endpoint_path_count 1 -format end \
    > $out_dir/place_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/place_electrical.rpt
