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

# timing corners: placement times the slow corner alone, later stages also repair hold at the fast one
set library_date {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120}
proc read_cell_libraries {corner_name kit_corner} {
    global lib_dir library_date macro_masters
    set corner_option [expr {$corner_name eq "" ? {} : [list -corner $corner_name]}]
    foreach flavour {L SL} {
        dict for {group date} $library_date {
            set file $lib_dir/asap7sc7p5t_${group}_${flavour}VT_${kit_corner}_nldm_${date}.lib
            if {![file exists $file]} { append file .gz }
            read_liberty {*}$corner_option $file
        }
    }
    # the memories have one view, which both corners take
    foreach master $macro_masters { read_liberty {*}$corner_option $lib_dir/$master.lib }
}

if {[info exists timing_corners]} {
    define_corners {*}[dict keys $timing_corners]
    dict for {corner_name kit_corner} $timing_corners { read_cell_libraries $corner_name $kit_corner }
} else {
    read_cell_libraries "" SS
}

proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}

# outline on the placement grid: x on 0.432 um (eight sites, nine M5 tracks), y on 2.16 um (eight rows, 45 M4 tracks)
set die_width [snap $east_edge 0.432]
set die_height [snap $outline_height 2.16]
set notch_x [snap $notch_width 0.432]
set notch_y [expr {$die_height - [snap $notch_height 2.16]}]

# spare cells: LVT, one group at each point of the grid (flow/spares.tcl)
set spare_pitch 17.28
set spare_tie TIELOx1
set spare_group {
    nand2_0 NAND2x1 nand2_1 NAND2x1 nor2_0 NOR2x1 nor2_1 NOR2x1 nand3 NAND3x1 nor3 NOR3x1
    aoi22 AOI22x1 oai22 OAI22x1 xor2 XOR2x1 mux AO22x1 mux_select INVx1
    inv_0 INVx2 inv_1 INVx2 buf_0 BUFx2 buf_1 BUFx4
}
