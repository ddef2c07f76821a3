create_clock -name clk -period 676.0000 [get_ports {clk}]
create_clock -name hclk -period 2500.0000 [get_ports {hclk}]
