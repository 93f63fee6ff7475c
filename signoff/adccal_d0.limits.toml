# Ponteland-ADCCAL revision D0, the specification's limits: the speed grade of C0 at 160 MHz in C0's outline

kind = "block"
kit = "ihp-sg13g2"

# planned size about 33,000 cells (C0's and the pipeline stages of the faster clock); this bound is twice that,
# since synthesis settings alone move the count by half
cells = 66000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# design rule of the all-layer revisions: the slowest transition on any net, clock or data, in every
# mode and corner, set by the SDC

[timing]
max_slew_ns = 1.0

# functional mode

[[timing.clock]]
name = "clk_adc"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.22]

# scan shift mode, both clock ports at 25 MHz

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.port]]
name = ["raw_*"]
modes = ["func"]
input_ns = [0.0, 2.6]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["corr_*"]
modes = ["func"]
output_ns = [0.0, 3.3]
load_ff = 10.0

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*"]
modes = ["func"]
input_ns = [0.0, 11.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["prdata*", "pready", "pslverr"]
modes = ["func"]
output_ns = [0.0, 11.0]
load_ff = 20.0

[[timing.port]]
name = ["clk_adc", "pclk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# throughput: one frame evaluated every 1,024 cycles, and the live path's latency

[[goal]]
figure = "bench_frame_cycles"
max = 1024

[[goal]]
figure = "bench_latency_cycles"
max = 5

# outline: C0's die, 1782.72 x 1281.42 um, so that the receiver takes D0 in C0's place

[[goal]]
figure = "die_width_um"
min = 1782.71
max = 1782.73

[[goal]]
figure = "die_height_um"
min = 1281.41
max = 1281.43

[[goal]]
figure = "die_area_um2"
max = 2300000
