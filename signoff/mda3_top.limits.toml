# Olivenite-MDA3 top level (three lanes a channel): limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 44000

[limits]
ir_drop_pct = 1.5

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 6.667
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["aclk"]
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["aclk"]
modes = ["shift"]
period_ns = 80.0
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = ["ts*"]
modes = ["func"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Three lanes a channel, each sustaining one event a cycle
[[goal]]
figure = "bench_lanes"
min = 3
max = 3

[[goal]]
figure = "lane_throughput"
value = "bench_events_per_cycle / bench_lanes"
min = 0.999

[[goal]]
figure = "bench_result_interval_cycles"
max = 128

# Outline fixed at RTL freeze: 7,120 x 1,425 um
[[goal]]
figure = "die_area_um2"
max = 10146000
