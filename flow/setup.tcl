set platform $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform/lef
set lib_dir $platform/lib/NLDM
set macro_masters {fakeram7_64x256 fakeram_256x64 fakeram_256x128}

source $::env(REV_FILE)

# physical views
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach master $macro_masters { read_lef $lef_dir/$master.lef }

# slow corner
foreach flavour {L SL} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}VT_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}VT_SS_nldm_211120.lib.gz
}
foreach master $macro_masters { read_liberty $lib_dir/$master.lib }

proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}

# outline on the placement grid: x on 0.432 um (eight sites, nine M5 tracks), y on 2.16 um (eight rows, 45 M4 tracks)
set die_width [snap $east_edge 0.432]
set die_height [snap $outline_height 2.16]
set notch_x [snap $notch_width 0.432]
set notch_y [expr {$die_height - [snap $notch_height 2.16]}]
