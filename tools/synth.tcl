lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]

set threads 8
if {[info exists ::env(SYNTH_THREADS)]} { set threads $::env(SYNTH_THREADS) }
set_thread_count $threads

# slow corner, LVT and SLVT, then the memories
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {L SL} {
    read_liberty [list \
        $kit/asap7sc7p5t_SEQ_${flavour}VT_SS_nldm_220123.lib \
        $kit/asap7sc7p5t_INVBUF_${flavour}VT_SS_nldm_220122.lib.gz \
        $kit/asap7sc7p5t_SIMPLE_${flavour}VT_SS_nldm_211120.lib.gz \
        $kit/asap7sc7p5t_AO_${flavour}VT_SS_nldm_211120.lib.gz \
        $kit/asap7sc7p5t_OA_${flavour}VT_SS_nldm_211120.lib.gz]
}
read_liberty [list $kit/fakeram7_64x256.lib $kit/fakeram_256x64.lib $kit/fakeram_256x128.lib]

# weak cells crowd the pins, DFFHQx4 has no scan twin, scan flops come with the scan swap
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDF*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# registers stay as written, so that sign-off and equivalence pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top sstb {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

file mkdir $out_dir/synth_stages
synthesize -stages $out_dir/synth_stages
report_results > $out_dir/synth_results.rpt
report_cell_usage -flat > $out_dir/synth_cells.rpt
report_checks -path_count 20 > $out_dir/synth_timing.rpt
write_netlist $out_dir/synth.v
