# SSTable output builder, revision A0 (full L-shaped outline)
kind = "block"
kit = "asap7"
# twice the planned 80,000 instances: a ceiling, since synthesis settings alone move the count by half
cells = 160000

[limits]
ir_drop_pct = 3

[routing]
# M8 and M9 carry the chip's power
top_layer = "M7"
top_supply_layer = "M7"

[power]
mode = "func"
corner = "SS"
# every macro active every cycle
macro_mw = { fakeram7_64x256 = 2.0, fakeram_256x64 = 1.5, fakeram_256x128 = 2.5 }

# core clock, 1.48 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.676
uncertainty_ns = [0.008, 0.020]

# fabric clock, 400 MHz, asynchronous to clk; hold uncertainty taken from the core clock
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# scan shift, 200 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

# record input from the merge engine; ready takes the stream's budget
[[timing.port]]
name = ["rec_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]

# output stream to the DMA writer; ready takes the stream's budget
[[timing.port]]
name = ["out_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.305]
output_ns = [0.0, 0.305]

# AHB-Lite control port and interrupt
[[timing.port]]
name = ["h*", "irq"]
modes = ["func", "shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# test ports
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# every port: a mid-size driver, a neighbour's pin and about 50 um of route
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# sustained rate: one beat and two keys per cycle, from the testbench's workload run
[[goal]]
figure = "bench_beats_per_kcycle"
min = 990

[[goal]]
figure = "bench_keys_per_kcycle"
min = 1980

# outline at RTL freeze: bounding box of the 435.888 x 218.16 um die, whose L holds the cells and memories at 55%
[[goal]]
figure = "die_area_um2"
max = 95093.33
