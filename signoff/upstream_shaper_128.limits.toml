# top level at 128 bins a class: shared logic, four port partitions as hardened blocks
kind = "block"
kit = "ihp-sg13g2"
cells = 24000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 6.43

[[timing.clock]]
name = "clk_core"
modes = ["func", "capture"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_pon"
modes = ["func", "capture"]
period_ns = 6.43
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_pon"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.19]

# framer links, south edge, on clk_pon
[[timing.port]]
name = "pon*"
modes = ["func", "capture"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"
load_ff = 20

# configuration links, north edge, on clk_core
[[timing.port]]
name = "cfg_*"
modes = ["func", "capture"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_2"
load_ff = 20

# scan pins, west end, at the shift clock
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[goal]]
figure = "bench_frame_cycles"
max = 4860

[[goal]]
figure = "bench_grant_latency_cycles"
max = 18
