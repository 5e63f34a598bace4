# Measurement partition: the supply-switched domain
kind = "block"
kit = "ihp-sg13g2"

# planned 97,500 cells; the size check allows 1.5 times this, twice the plan
cells = 130000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[limits]
# 2% at 1.25 times peak power is 1.6% at peak, of which this level takes 1.0%
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.0

[[timing.clock]]
name = "clk_core"
modes = ["func_on"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]
