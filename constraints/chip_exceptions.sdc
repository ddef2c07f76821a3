if {![info exists sstb_instance]} {
    error "sstb_instance must name the sstb instance before these constraints are read"
}

# clocks at the block's pins
foreach {sstb_domain sstb_pin} {core clk fabric hclk} {
    set sstb_clocks [get_property [get_pins $sstb_instance/$sstb_pin] clocks]
    if {[llength $sstb_clocks] != 1} {
        error "$sstb_instance/$sstb_pin carries [llength $sstb_clocks] clocks, where one is expected"
    }
    set sstb_${sstb_domain}_clock $sstb_clocks
    set sstb_${sstb_domain}_period [get_property $sstb_clocks period]
}

# resets
# rst_n is asynchronous and enters a reset synchronizer in each domain, or passes the bypass in test mode,
# so each of its paths is bounded to one period of the clock that captures it, without a hold requirement
set sstb_reset [get_pins $sstb_instance/rst_n]
set_max_delay $sstb_core_period -ignore_clock_latency -through $sstb_reset -to $sstb_core_clock
set_max_delay $sstb_fabric_period -ignore_clock_latency -through $sstb_reset -to $sstb_fabric_clock
set_false_path -hold -through $sstb_reset

# hresetn is timed by the fabric clock at the block, but also asserts the core's view of the fabric reset
# through a synchronizer. The block counts its arrival from the fabric's edge with the control port's input
# delay outside, so the core side is bounded to that delay plus one core period
set sstb_control_input_delay 1250
set sstb_fabric_reset [get_pins $sstb_instance/hresetn]
set_max_delay [expr {$sstb_control_input_delay + $sstb_core_period}] -ignore_clock_latency \
    -through $sstb_fabric_reset -to $sstb_core_clock
set_false_path -hold -through $sstb_fabric_reset -to $sstb_core_clock

# test controls into the fabric domain
# scan_en and test_mode are timed by the core clock at the block and also reach the fabric's registers, where
# the block bounds them as a crossing to one fabric period without a hold requirement
set sstb_test_controls [get_pins [list $sstb_instance/scan_en $sstb_instance/test_mode]]
set_max_delay $sstb_fabric_period -ignore_clock_latency \
    -from $sstb_core_clock -through $sstb_test_controls -to $sstb_fabric_clock
set_false_path -hold -from $sstb_core_clock -through $sstb_test_controls -to $sstb_fabric_clock
