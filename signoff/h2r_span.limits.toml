# h2r_span: one span of the H2R regenerator, hardened once and placed twice
kind = "block"
kit = "ihp-sg13g2"
cells = 28000                  # twice the planned 14,000

[limits]
ir_drop_pct = 0.6              # share of 1.6% at full load (2% at 1.25x), with 1.0% at h2r_top

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[[timing.clock]]
name = "clk_core"
modes = ["func", "bist"]
period_ns = 8.6296             # 115.88 MHz, 224 cycles a symbol
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0               # scan shift at 20 MHz
uncertainty_ns = [0.05, 0.26]

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"
