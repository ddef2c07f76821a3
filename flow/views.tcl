# one corner a session, since a view written with several corners loaded takes the slow delays
set kit_corner $::env(VIEW_CORNER)
set timing_corners [list view $kit_corner]
source [file join [file dirname [info script]] setup.tcl]

set out_dir $::env(OUT_DIR)
read_db $out_dir/final.odb
if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $out_dir/final.spef

set name [file rootname [file tail $::env(REV_FILE)]]
set model_file $out_dir/views/${name}_$kit_corner.lib
write_timing_model -corner view -library_name ${name}_$kit_corner -cell_name sstb $out_dir/views_${kit_corner}_raw.lib

# the model's checks come out derated but its clock-to-output and clock tree delays do not, so a chip that
# exempts the model from its own derates read them 5% short; they are scaled by
# the session's derates. No port arc passes a memory, so the memories' own derate is not needed there
write_sdc $out_dir/views_$kit_corner.sdc
exec python3 [file join [file dirname [info script]] model_derates.py] --sdc $out_dir/views_$kit_corner.sdc \
    --raw $out_dir/views_${kit_corner}_raw.lib --out $model_file >@ stdout
if {$kit_corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/views/$name.lef
}
