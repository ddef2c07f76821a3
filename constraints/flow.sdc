create_clock -name clk -period 676 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# scan_en and test_mode stay free here, so that shift paths behind the clock gates are timed and repaired
source [file join [file dirname [info script]] interfaces.sdc]

# test controls
# scan_en and test_mode change only at the shift clock, so their setup paths get the shift budget (60% of 5 ns)
# rather than a core cycle; sign-off holds both by case analysis in every mode
set_max_delay 3000 -from [get_ports {scan_en test_mode}]
