set core_period [get_property [get_clocks clk] period]
set fabric_period [get_property [get_clocks hclk] period]

# port drive and load
# the timing views leave the driver out, because the chip's own driver is counted where the view is used
if {![info exists port_drivers] || $port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]
# the neighbours' pins see the slew at the outputs, so they get the cells' own limit
set_max_transition 320 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the memories have typical views only, so they take twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64 */fakeram_256x128}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# record input
set record_inputs [get_ports {rec_valid rec_data[*] rec_bytes[*] rec_sop_valid[*] rec_sop_pos[*] rec_last}]
set_input_delay {*}$core -max 270 $record_inputs
set_input_delay {*}$core -min 0 $record_inputs
set_output_delay {*}$core -max 270 [get_ports rec_ready]
set_output_delay {*}$core -min 0 [get_ports rec_ready]

# output stream
set stream_outputs [get_ports {out_valid out_data[*] out_bytes[*] out_offset[*] out_kind[*] out_last}]
set_output_delay {*}$core -max 305 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs
set_input_delay {*}$core -max 305 [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]

# control port
set control_inputs [get_ports {hsel haddr[*] htrans[1] hwrite hsize[*] hwdata[*] hready hresetn}]
set control_outputs [get_ports {hreadyout hresp hrdata[*] irq}]
set_input_delay {*}$fabric -max 1250 $control_inputs
set_input_delay {*}$fabric -min 0 $control_inputs
# htrans[0] is unread, so its pin ends its own path; against a reference register it would
# count as an unconstrained endpoint, so it takes its budget against hclk alone
set_input_delay -clock hclk -max 1250 [get_ports {htrans[0]}]
set_input_delay -clock hclk -min 0 [get_ports {htrans[0]}]
set_output_delay {*}$fabric -max 1250 $control_outputs
set_output_delay {*}$fabric -min 0 $control_outputs

# test ports
set core_test_budget [expr {0.4 * $core_period}]
set fabric_test_budget [expr {0.4 * $fabric_period}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max $core_test_budget $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $core_test_budget $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max $fabric_test_budget [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max $fabric_test_budget [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[7]}]
# scan_en also reaches the fabric flops, where it is timed as a crossing from the core clock
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max $core_test_budget $test_controls
set_input_delay {*}$core -min 0 $test_controls

# clock crossings
# configuration, counters and events pass through two-flop synchronizers, so only the wire to the first stage is bounded
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay $fabric_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# the synchronizers take any arrival, so a crossing has no hold requirement
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# resets
# rst_n is asynchronous and enters a reset synchronizer in each domain, or passes the bypass in test mode,
# so each of its paths is bounded to one period of the clock that captures it
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks clk]
set_max_delay $fabric_period -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks hclk]
# rst_n has no clock, so it has no hold requirement
set_false_path -hold -from [get_ports rst_n]
# hresetn also asserts the core's view of the fabric reset through a synchronizer; its arrival counts from the
# fabric's edge, 1.25 ns of which lie outside, so the core side is bounded to that plus one core period
set_max_delay [expr {1250 + $core_period}] -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]
