# Top level

include flow/common.mk

export DESIGN_NAME := cta_top
export DESIGN_NICKNAME := cta_top

# Sources and constraints
# The partition stays a black box here and enters layout by its abstract.
LEVEL_RTL ?= $(sort $(wildcard rtl/top/*.sv)) rtl/meas/cta_meas.sv
LEVEL_INCLUDES ?= rtl/top
LEVEL_BLACKBOXES := cta_meas
export LEVEL_SDC ?= constraints/cta_top/flow.sdc

# Partition views
PARTITION_VIEWS := build/cta_meas/views
LEVEL_LEFS := $(PARTITION_VIEWS)/cta_meas.lef
LEVEL_SLOW_LIBS := $(PARTITION_VIEWS)/cta_meas_slow.lib
LEVEL_FAST_LIBS := $(PARTITION_VIEWS)/cta_meas_fast.lib
LEVEL_TYP_LIBS := $(PARTITION_VIEWS)/cta_meas_typ.lib
LEVEL_GDS := $(PARTITION_VIEWS)/cta_meas.gds

# Floorplan
export PRE_FLOORPLAN_TCL = flow/cta_top/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/scan.tcl
export MACRO_PLACEMENT_TCL = flow/cta_top/macros.tcl
export PDN_TCL = flow/cta_top/pdn.tcl
export POST_PDN_TCL = flow/cta_top/partition_supply.tcl

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scan.tcl
export PRE_IO_PLACEMENT_TCL = flow/cta_top/pins.tcl
export PRE_GLOBAL_PLACE_TCL = flow/cta_top/clamps.tcl

# Clock tree
# The top's registers are balanced against the partition's port registers,
# not its latest register, before the shared repair after the tree runs.
export POST_CTS_TCL = flow/cta_top/post_cts.tcl
LEVEL_CTS_FILES := flow/post_cts.tcl
# The buffers that only delay the clock drive a neighbour a few microns away
export TREE_DELAY_CELL := sg13g2_buf_1

# Global route
export PRE_GLOBAL_ROUTE_TCL = flow/cta_top/diodes.tcl

# Scan
# Chain 16 on clk_core, 17 and 18 on hclk, 19 on tck. Chains 0 to 15 are
# the partition's own.
export SCAN_CHAINS := clk_core:16 hclk:17-18 tck:19
export SCAN_TEST_PORT := test_mode

# Equivalence
EQUIV_CLOCKS := clk_core hclk tck
EQUIV_CONSTANTS := scan_en=0 test_mode=0
EQUIV_REMOVE_PORTS := scan_out

# Final timing
# The routed repair's own reading of the release 1.4 top put hold at fast
# 46 ps under sign-off's, so the last report is OpenROAD's, as at the
# partition.
FINAL_TIMING_CORNERS := slow fast typ

# Floorplan check
CHECK_CHAINS := 16 17 18 19
