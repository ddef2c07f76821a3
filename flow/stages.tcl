# the designed tree of clk (flow/cts_designed.tcl): an H-tree over tiles of the die, with a tap in each tile that
# has registers, or none where clock_tap_buffer is empty; a gate's registers in another tile get a copy of the
# gate there, unless they are fewer than clock_clone_registers
set clock_tap_columns 8
set clock_tap_rows 4
set clock_trunk_buffer BUFx24_ASAP7_75t_SL
set clock_tap_buffer ""
set clock_trunk_buffered {0 1 3}
set clock_trunk_layers M6-M7
set clock_trunk_width 4
set clock_trunk_clearance 3.0
set clock_clone_registers 16
set clock_gate_registers 72
set clock_mid_buffer BUFx16f_ASAP7_75t_SL
set clock_mid_sinks 8
set clock_free_buffer BUFx4_ASAP7_75t_SL
set clock_leaf_ladder {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_leaf_registers 24
# gates and free register buffers by the number of leaves that they drive, one to three
set clock_gate_ladder {ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL}
set clock_free_ladder {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
# a memory's clock buffer beside its pin, fed from a mid buffer's net
set clock_memory_buffer BUFx12f_ASAP7_75t_SL
set clock_memory_buffer_delay 30

# clock tree and repair
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_skew_target 20
set clock_tree_options {-sink_clustering_size 32 -sink_clustering_max_diameter 60}
# the RTL's clock gate gives way to the SLVT gate of twice the drive
set clock_gate_rtl_cell ICGx1_ASAP7_75t_L
set clock_gate_cell ICGx2_ASAP7_75t_SL
# leaves whose registers come more than the window before a high quantile of the arrivals get a delay
# buffer from the ladder, fastest first (clock_balance.tcl); 15 ps rather than 20 lifts the early capture
# registers of the port and assembler paths (runs clock-4 and clock-5: setup -31.3 and -5.5 ps)
set clock_balance_window 15
set clock_balance_quantile 0.999
set clock_balance_rounds 4
# leaves of the output stream registers alone are aimed this far below the ceiling
set stream_clock_window 5
set balance_ladder {BUFx6f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set setup_margin 5
# the core reset synchronizer's second stage is aimed this far ahead of the registers' mean arrival, and may widen
# the skew up to reset_stage_skew at most, below the project's limit of 30 ps; sign-off's clocks check holds
# registers on port paths to 30 ps of the mean (advance_reset_stage in clock_balance.tcl)
# with reset_stage_aim 0, the earlier method: to the mean, no earlier than the earliest register
set reset_stage_aim 1
set reset_stage_lead 15
set reset_stage_skew 27
# the ECO rounds repair setup on the extracted wires; the second round repairs what the reroute of the first moved.
# A margin of 2 ps, since the reroute of the last round moved the worst path by a fraction of a picosecond
# below zero (run final-5: -0.09 ps)
set eco_setup_margin 2
# the ECO rounds read the constraints again after each extraction, as the final stage and sign-off read them after
# the parasitics: read once, before the extraction, they took another reference register for the port budgets,
# and A0's ECO rounds read -1.2 ps where its final stage read -4.59 ps from out_ready (run final-13)
set eco_constraints_again 1
# the ports whose capture registers may be clocked later in the ECO rounds (eco_capture_skew in eco.tcl), and the
# delay buffers for it with the delays that the evening out measured for them on A0's extracted wires (run final-13)
set eco_capture_skew_ports {out_ready}
set eco_capture_skew_reach 20
set eco_capture_skew_delays {BUFx6f_ASAP7_75t_SL 10.6 BUFx2_ASAP7_75t_SL 13.5 BUFx2_ASAP7_75t_L 17.6 BUFx4_ASAP7_75t_L 22.5}
# with 1, the second ECO round evens out the leaves again, on the extraction of the first round's routes, under
# the first round's ceiling, and a third round repairs what that moved: A0's skew then came to 25.6, 25.0 and
# 27.9 ps at SS, TT and FF, but the registers that capture out_ready stayed early while the reference register
# of its budget came later, and setup read -8.68 ps there after the third round (runs final-11 and final-12)
set eco_rebalance 0
set eco_rounds 2
set eco_slew_margin 10
set eco_port_buffer BUFx4_ASAP7_75t_L
# the ECO repairs hold to a margin, since without one an input of hclk ended at +4.4 ps (run clock-2, hwdata[8])
set eco_hold_margin 6
set hold_margin 3
# clock buffers move off the rail ends that one M5 strap feeds (flow/supply_ends.tcl), in the clock tree stage
# and in each ECO round; with 0, only the first ECO round moves the large clock buffers that stand beyond
# their row's last M5 strap to its far side (eco_supply_ends in flow/eco.tcl, the rule before run clock-1)
set clock_supply_ends 1

# routing
set route_adjustment 0.20
# fillers of both thresholds, since the implant of a gap must match its neighbours'
set filler_cells {}
foreach flavour {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend filler_cells ${cell}_ASAP7_75t_$flavour }
}
# memories are clocked ahead of the registers by about their hold time
set memory_clock_advance 50
set memory_clock_reach 160
set memory_clock_wire 0.1
set memory_clock_buffer BUFx4_ASAP7_75t_SL
set memory_clock_buffer_delay 60

# a revision's own values of these settings, as name and value pairs in its file (stage_settings)
if {[info exists stage_settings]} {
    dict for {name value} $stage_settings { set $name $value }
}
