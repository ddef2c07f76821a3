set platform $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach master {fakeram7_64x256 fakeram_256x64 fakeram_256x128} { read_lef $lef_dir/$master.lef }
read_def $::env(DEF_FILE)

# cells and memories only, so the picture stays small
save_image -resolution 0.2 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_FILE)
