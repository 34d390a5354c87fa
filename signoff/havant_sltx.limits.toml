kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# core clock, nine times the 122.88 MHz sample rate
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9042
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

[[timing.port]]
name = ["tb_*", "sci_*"]
modes = ["func"]
input_ns = [0.0, 0.405]

[[timing.port]]
name = "rssi_*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "re_*"
modes = ["func"]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "lim_*"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# sustained RE port rate within a slot, in beats a thousand cycles
[[goal]]
figure = "bench_re_beats_per_kcycle"
min = 1000

# outline frozen with the RTL: 275.184 x 171.99 um at 1.6:1, from 48% starting utilisation
[[goal]]
figure = "die_area_um2"
min = 47320
max = 47330
