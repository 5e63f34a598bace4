# Measurement partition sign-off
include = "signoff/cta_meas.limits.toml"
design = "designs/cta_meas.json"

[files]
synth = "build/cta_meas/synth.v"
def = "build/cta_meas/final.def"
gds = "build/cta_meas/final.gds"

# Modes

[[mode]]
name = "func_on"
sdc = ["constraints/cta_meas/func_on.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cta_meas/shift.sdc"]

# Pin budgets
# Every pin is registered on both sides of the boundary, so a path between
# the levels gives each side half of the 7.5 ns clk_core period as the
# other side's port delay, 3.75 ns, and 3.5 ns of its own after the
# uncertainty. The shift mode keeps the 4.0 ns of the 8 ns clock, which
# the entry allows. The fe_ pins see the west budget, an absolute time,
# less the top's port buffer, channel and clamp, and the scan pins the
# top's scan budget plus its feedthrough.

[[timing.port]]
name = "fe_*"
input_ns = [0.0, 5.55]
output_ns = [0.0, 5.70]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func_on"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 10.5]
output_ns = [0.0, 10.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 20

# SRAM macros

# The testbench's own model of the 512x64 macro reads a stuck cell from the
# run's plusargs, so that MBIST can be seen to fail on the window and
# context macros. Without the plusargs it behaves as the datasheet says.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/cta_tb_sram_512x64.sv"]

# The testbench's 256x32 model plants a stuck cell in the replica macros
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/cta_tb_sram_256x32.sv"]

# The results SRAM is the top's, but the bench that tests the partition
# where it stands simulates the whole block.
# The testbench's two-port model plants a stuck bit read by both ports or by one alone
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/cta_tb_sram_2p_256x32.sv"]

# Crossings into clk_core

[[crossing]]
scheme = "reset"
from = ["meas_rst_n"]
modes = ["func_on"]
reason = "the partition reset is asserted asynchronously and released through the reset synchronizer on clk_core"

[[crossing]]
scheme = "other"
from = ["meas_rst_n"]
modes = ["shift"]
reason = "scan_mode holds the synchronized reset inactive in shift, so the raw reset reaches the flops only through the test-mode gate"

[[crossing]]
scheme = "synchroniser"
from = ["br_req"]
reason = "bridge request level from the hclk side of the bridge"

[[crossing]]
scheme = "qualified"
from = ["br_write", "br_addr", "br_wdata"]
reason = "bridge command held by the hclk side while br_req is 1, taken only after the synchronized request rises"

# Scan and test controls
# The chains are stitched after synthesis, so functional comparison holds
# the shift controls low and leaves the chain ports out.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout, and the test controls are low in functional operation"

# Chip taps on the partition's TopMetal1 straps
# The chip grid lands VDD_SW near the centre of each quadrant and VSS beside
# it, each on the nearest strap of its own net (strap pitch 50.4 um), so
# the drop is read from these points only. The sources below are printed
# by scripts/taps.tcl from the final layout.
[power]
mode = "func_on"
# The window is the workload's steady state, the peak phase, which the
# testbench marks by its figures.
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
sources.VDD_SW = [["TopMetal1", 652.68, 391.23], ["TopMetal1", 1963.08, 391.23], ["TopMetal1", 652.68, 1173.69], ["TopMetal1", 1963.08, 1173.69]]
sources.VSS = [["TopMetal1", 627.48, 391.23], ["TopMetal1", 1937.88, 391.23], ["TopMetal1", 627.48, 1173.69], ["TopMetal1", 1937.88, 1173.69]]

# Power goal of release 2.0
# The clock network drew 13.27 mW at the peak phase in release 1.5 at 8 ns.
# At 7.5 ns the goal is that figure scaled by 8/7.5, plus 5%, as the
# specification's power section gives it. The figure is sign-off's, in the
# [power] window above.

[[goal]]
figure = "clock_power_mw"
max = 14.9
