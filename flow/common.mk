# Flow settings by stage

# Platform
export PLATFORM := ihp-sg13g2
export FLOW_HOME ?= /opt/orfs/flow
KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_VIEWS := $(KIT_LIBS)/sg13g2_sram

# SRAM macros of both levels
SRAM_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_LEFS := $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lef/$(macro).lef)
SRAM_SLOW_LIBS := $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(macro)_slow_1p08V_125C.lib)
SRAM_FAST_LIBS := $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(macro)_fast_1p32V_m55C.lib)
SRAM_TYP_LIBS := $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(macro)_typ_1p20V_25C.lib)
SRAM_GDS := $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/gds/$(macro).gds)

# Corners
# The flow repairs both corners. The SRAMs' fast view is characterized at
# -55 C, the cells' at -40 C, which is the nearest the kit offers.
export CORNERS := slow fast
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(LEVEL_LEFS)
export ADDITIONAL_SLOW_LIBS = $(SRAM_SLOW_LIBS) $(LEVEL_SLOW_LIBS)
export ADDITIONAL_FAST_LIBS = $(SRAM_FAST_LIBS) $(LEVEL_FAST_LIBS)
export ADDITIONAL_TYP_LIBS = $(SRAM_TYP_LIBS) $(LEVEL_TYP_LIBS)
export ADDITIONAL_LIBS = $(SRAM_TYP_LIBS) $(LEVEL_TYP_LIBS)
export ADDITIONAL_GDS = $(SRAM_GDS) $(LEVEL_GDS)

# Cells
# Clock gates are only instantiated, and scan flops enter by the scan swap.
export DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
SYNTH_DONT_USE = $(DONT_USE_CELLS) sg13g2_sdf* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_dlygate*
SYNTH_CLOCK_GATE := sg13g2_slgcp_1

# Synthesis
SYNTH_LIBS = $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIBS)
SYNTH_TECH_LEF = $(KIT_LIBS)/sg13g2_stdcell/lef/sg13g2_tech.lef

# The constraints read the sign-off command's port budget helper
SDC_HELPER_DIR := /opt/signoff

# Floorplan
export REMOVE_ABC_BUFFERS := 1

# Always-on area of the top round the partition
# A side channel is the top's ring margin, five rows and the 7.56 um gap
# that the rows keep from the partition. The strip holds the results SRAMs
# with their pin halo and four rows of read registers above it. Both
# levels read these, since the partition's outline is sized for the die.
export TOP_CHANNEL := 46.56
export TOP_NORTH_CHANNEL := 45.36
export TOP_STRIP := 207.9
export MAKE_TRACKS = flow/tracks.tcl
export FASTROUTE_TCL = flow/fastroute.tcl
export TAPCELL_TCL = flow/rows.tcl
# Halos are drawn as hard blockages by each level's macro script, so the
# stock macro step adds none of its own.
export MACRO_PLACE_HALO := 0 0
export MIN_ROUTING_LAYER := Metal2
export MAX_ROUTING_LAYER := Metal5

# Placement
# Spare cell clusters join after global placement.
# The partition's outline is held at release 1.3's, and at 7.5 ns its cells
# fill 62.6% of the core. At 0.70 global routing overflowed 1,425 edges and
# the lane multipliers missed by 0.196 ns after the routed repair; 0.67
# spread them to 1,237 edges and +0.160 ns, and 0.65 to +0.041 ns, the
# front end's inputs worst.
export PLACE_DENSITY := 0.67
export POST_GLOBAL_PLACE_TCL = flow/post_gpl.tcl
# Spares are fixed once legalised, so that no later stage moves them.
export POST_DETAIL_PLACE_TCL = flow/post_dpl.tcl
export IO_PLACER_H := Metal3
export IO_PLACER_V := Metal4
export GPL_TIMING_DRIVEN := 1
export GPL_ROUTABILITY_DRIVEN := 1

# Clock tree
# Leaves obey the cells' fanout limit of 8. The tree's skew is bounded, so
# that the builder does not trade it for slack on a few paths. Timing
# repair moves to POST_CTS_TCL, which reads the constraints again with the
# tree built, so that port budgets count from the real clock arrival.
export CTS_CLUSTER_SIZE := 8
CTS_MAX_SKEW := 0.15

# Leaf slew aim at slow
# The builder's own aim, 83.6 ps from the libraries' pace, kept more
# stages on the upper nets than the slew limit asks. Sign-off bounds the
# clock-pin slew at 150 ps at typical, and the slow corner's edges came out
# 1.37 to 1.56 times the typical ones. On the gated placement 0.12 ns took
# the mean insertion delay from 1.867 to 1.695 ns at the tree stage. At
# 7.5 ns, 0.13 ns took the partition's clock network from 15.17 to
# 14.44 mW at the peak phase, under the 14.9 mW goal, and its setup from
# +0.158 to +0.176 ns. At 0.15 ns the clock drew 11.35 mW, but the tree
# moved the port budgets' reference so far that the front end's inputs
# missed by 0.04 ns.
CTS_MAX_SLEW := 0.13
export SKIP_CTS_REPAIR_TIMING := 1
export PRE_CTS_TCL = flow/pre_cts.tcl
export POST_CTS_TCL = flow/post_cts.tcl

# Tree cells
# Inverters join the buffers, because an inverter stage costs about half a
# buffer stage and cells carry most of the insertion delay.
CTS_BUF_LIST := sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16 \
	sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16

# Cells above the leaves
# Only strong cells drive the tree's inner nets. Left free, the builder put
# buf_1 and buf_2 on nets of 1 to 2 mm, whose slow edges cost the next
# cell up to 0.27 ns. The leaves are still sized to their loads.
CTS_TREE_CELLS := sg13g2_inv_8 sg13g2_inv_16 sg13g2_buf_8 sg13g2_buf_16

# Buffer that clocks an SRAM's read registers later than the SRAM
# A buf_2 left the results SRAMs' read registers at 185 ps of clock slew
# against 150 ps, and in the partition it came up to 0.24 ns after its
# leaf, with the latest arrival, the widest port register skew and the
# slowest clock-pin edge of the level. A buf_8 serves both levels.
export SRAM_CLOCK_DELAY_CELL := sg13g2_buf_8

# Keep 0.11 ns of hold in hand
# The release asks 0.09 ns of hold at fast by sign-off. On two final
# layouts of the partition the routed repair read the hold of each of the
# 3,000 worst ends at most 5.8 and 8.9 ps better than sign-off (median
# under 1 ps). At 7.5 ns, 0.1 ns left the SRAM data inputs of the partition
# at 0.093 ns by the final report. With 0.11 ns one round of routed repair
# still left 0.082 ns, and the later rounds of flow/eco.tcl reach the
# margin (0.108 ns by the final report).
# Keep 0.1 ns of setup where a level sets no margin of its own.
export HOLD_SLACK_MARGIN := 0.11
# Cell that the routed repair puts ahead of an end that its rounds leave
# under the hold margin
export HOLD_DELAY_CELL := sg13g2_dlygate4sd1_1
export SETUP_SLACK_MARGIN ?= 0.1

# Global route
export POST_GLOBAL_ROUTE_TCL = flow/post_grt.tcl

# Routing
# Diodes on the global routes repair antennas, and a few rounds after the
# detailed route catch what the wires change.
export MAX_REPAIR_ANTENNAS_ITER_GRT := 5
export MAX_REPAIR_ANTENNAS_ITER_DRT := 5
export OR_SEED := 1

# Finishing
# Decap cells break the kit's Metal1 spacing rule, so fill uses plain fillers.
# No metal density fill is drawn, since the chip's own fill covers it.
export FILL_CELLS := sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export USE_FILL := 0

# The stock final report's drop analysis feeds every strap, which tells
# nothing about the chip grid's few taps, so it is left to sign-off.
export PWR_NETS_VOLTAGES :=
export GND_NETS_VOLTAGES :=
