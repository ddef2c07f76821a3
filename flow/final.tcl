set timing_corners {slow SS typical TT fast FF}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] stages.tcl]

set out_dir $::env(OUT_DIR)
read_db $out_dir/$::env(ROUTED_DB)
# the layout tool's own settings, if the make include names them
if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# the database and DEF are written ahead of extraction, which drops the router's patches
check_placement
write_db $out_dir/final.odb
write_def $out_dir/final.def
# taps, fillers and decaps carry no logic
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals [lmap mterm [$master getMTerms] { expr {[$mterm getSigType] ni {POWER GROUND}} }]
        if {1 ni $signals} { lappend physical_only [$master getName] }
    }
}
write_verilog -remove_cells $physical_only $out_dir/final.v
write_sdc $out_dir/final.sdc
source [file join [file dirname [info script]] routed_checks.tcl]

# extracted timing at every corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/final.spef
read_spef $out_dir/final.spef
# the port budgets count from the registers' mean clock arrival, which the constraints look up when they are
# read, so they are read again on the extracted wires (run final-9 read -7.1 ps on out_valid without this)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

report_wns > $out_dir/final_slack.rpt
report_tns >> $out_dir/final_slack.rpt
report_worst_slack -min >> $out_dir/final_slack.rpt
foreach corner_name [dict keys $timing_corners] {
    report_checks -path_delay min_max -scenes $corner_name -group_path_count 1 -format slack_only >> $out_dir/final_slack.rpt
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew capacitance fanout} \
    -digits 1 > $out_dir/final_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 >> $out_dir/final_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/final_electrical.rpt
report_design_area > $out_dir/final_area.rpt
set mix_report $out_dir/final_cells.rpt
source [file join [file dirname [info script]] cell_mix.tcl]
set clock_report $out_dir/final_clock.rpt
source [file join [file dirname [info script]] clock_report.tcl]

# clock buffers on the rail ends that one M5 strap feeds
source [file join [file dirname [info script]] supply_ends.tcl]
set block [ord::get_db_block]
set report [open $out_dir/final_supply_ends.rpt w]
set found [clock_buffers_on_supply_ends $block]
foreach entry $found {
    lassign $entry inst end
    lassign [$inst getLocation] x y
    puts $report [format "%s %s at (%.3f, %.3f) on the %s end of its row" [$inst getName] [[$inst getMaster] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [lindex $end 4]]
}
puts $report "clock buffers [llength [clock_buffers $block]], on rail ends [llength $found]"
close $report
