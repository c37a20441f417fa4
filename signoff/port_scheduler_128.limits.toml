# port partition at 128 bins a class: one hardened block, placed four times in the top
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
