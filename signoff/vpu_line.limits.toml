# vpu_line: the per-line precoder partition, hardened once and placed four times
kind = "block"
kit = "ihp-sg13g2"
cells = 36000                  # twice the 18,000-instance estimate

[limits]
ir_drop_pct = 0.4              # partition share of 1.6% at full load (2% at 1.25x)

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_core"
modes = ["func", "mbist"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]
