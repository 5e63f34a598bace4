# Top level: the always-on domain with the measurement partition inside
kind = "block"
kit = "ihp-sg13g2"

# planned 8,500 cells of its own; the size check allows 1.5 times this, twice the plan
cells = 11400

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
# 2% at 1.25 times peak power is 1.6% at peak, of which this level takes 0.6%
ir_drop_pct = 0.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.0

# Clocks

[[timing.clock]]
name = "clk_core"
modes = ["func_on", "func_off"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "hclk"
modes = ["func_on", "func_off"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "tck"
modes = ["func_on", "func_off"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# West: front end, on clk_core

[[timing.port]]
name = "fe_*"
modes = ["func_on", "func_off"]
input_ns = [0.0, 5.2]
output_ns = [0.0, 5.2]
driver = "sg13g2_buf_4"
load_ff = 50

# South: AHB-Lite, interrupt and power handshake, on hclk

[[timing.port]]
name = ["h*", "irq", "pwr_*"]
modes = ["func_on", "func_off"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

# North: test access port, on tck

[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func_on", "func_off"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# North: scan, each chain on its own clock

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Every other port, clocks, resets and the GNSS pulse among them

[[timing.port]]
name = "*"
modes = ["func_on", "func_off", "shift"]
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput of the sustained workload, at the planned 24 lanes

[[goal]]
figure = "bench_update_cycles"
max = 576

# Outline at the starting utilization of 62%
# Cells at the start of placement (88,794 of the partition with scan
# flip-flops, 1.37 mm2, and the top's 0.11 mm2) and the 16 SRAMs (1.49 mm2)
# fill 2.97 mm2, so the core is 4.80 mm2, 2,682 x 1,788 um at 1.5:1, and
# the die adds the top's ring margins of about 20 um a side.

[[goal]]
figure = "die_area_um2"
max = 4970000
