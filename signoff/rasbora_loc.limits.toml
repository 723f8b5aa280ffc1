# Rasbora-LOC, the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# planned 110,000 cells at 12 lanes; ceiling at twice that
cells = 220000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.19]

# register ring clock
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.19]

# scan shift, both clocks
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.19]

# receivers, reference and chirp strobe
[[timing.port]]
name = ["rx_*", "ref_*", "chirp_*"]
modes = ["func"]
input_ns = [0.0, 2.5]

# corrected samples to the range FFT
[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 2.8]

# range FFT result bus, north to south
[[timing.port]]
name = ["bus_in_*"]
modes = ["func"]
input_ns = [0.0, 3.1]

[[timing.port]]
name = ["bus_out_*"]
modes = ["func"]
output_ns = [0.0, 3.1]

# register ring
[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [0.0, 16.0]

# neighbours on the master chip
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20.0

# sustained workload
[[goal]]
figure = "bench_cycles_per_sample"
max = 16.0

[[goal]]
figure = "bench_latency_cycles"
max = 14.0

[[goal]]
figure = "bench_update_cycles"
max = 32.0

# outline of release 2.0, which the chip's floorplan takes: 62 % starting utilization at 1.6:1 of the recovered
# netlist, core 2663.04 x 1663.20 um, die 2703.36 x 1708.56 um
[[goal]]
figure = "die_area_um2"
max = 4618900.0
