# port partition: one hardened block, placed four times in the top
kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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

# outline at RTL freeze: 1,197.12 x 997.92 um, the smallest 1.2:1 rectangle at 48% utilization
[[goal]]
figure = "die_area_um2"
max = 1194630
