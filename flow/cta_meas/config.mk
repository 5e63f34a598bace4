# Measurement partition

# Keep 0.25 ns of setup in hand, 0.3 ns on the routed database
# The routed repair reads setup at slow 56 to 64 ps worse than sign-off,
# because its extraction holds more wire capacitance. With 0.25 ns it left
# the gated partition at +0.310 ns by sign-off's reading, 10 ps over the
# release's 0.30 ns, and with 0.3 ns at +0.338 ns, by sizing alone and with
# the same hold. The earlier steps keep 0.25 ns. Timed flat under the
# top's tree, its paths read within 14 ps of the partition alone.
export SETUP_SLACK_MARGIN := 0.25
export ROUTED_SETUP_SLACK_MARGIN := 0.3

include flow/common.mk

export DESIGN_NAME := cta_meas
export DESIGN_NICKNAME := cta_meas

# Sources and constraints
LEVEL_RTL ?= $(sort $(wildcard rtl/meas/*.sv))
LEVEL_INCLUDES ?= rtl/meas
LEVEL_BLACKBOXES :=
export LEVEL_SDC ?= constraints/cta_meas/flow.sdc

# Floorplan
export PRE_FLOORPLAN_TCL = flow/cta_meas/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/scan.tcl
export MACRO_PLACEMENT_TCL = flow/cta_meas/macros.tcl
export PDN_TCL = flow/cta_meas/pdn.tcl

# Placement
# The SRAM read registers start global placement level with their pins,
# beyond the pin halo that flow/cta_meas/macros.tcl keeps.
export SRAM_PIN_HALO := 30.0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scan.tcl
export PRE_IO_PLACEMENT_TCL = flow/cta_meas/pins.tcl
export PRE_GLOBAL_PLACE_TCL = flow/cta_meas/pin_registers.tcl

# Scan
# Sixteen chains on clk_core, on scan_in[15:0] and scan_out[15:0].
export SCAN_CHAINS := clk_core:0-15
export SCAN_TEST_PORT := scan_mode

# Equivalence
EQUIV_CLOCKS := clk_core
EQUIV_CONSTANTS := scan_en=0 scan_mode=0
EQUIV_REMOVE_PORTS := scan_out

# Final timing
FINAL_TIMING_CORNERS := slow fast typ

# Floorplan check
CHECK_CHAINS := $(shell seq 0 15)
