# Layout flow targets

# Each level runs in a make of its own, so that its config.mk can name
# the stock flow's variables without clashing with the other level.
FLOW_LEVELS := cta_meas cta_top

ifeq ($(LEVEL),)

FLOW_STAGES := synth floorplan place cts grt route eco final abstract image equiv check
FLOW_TARGETS := $(foreach stage,$(FLOW_STAGES),$(addprefix $(stage)-,$(FLOW_LEVELS)))

.PHONY: $(FLOW_TARGETS)

$(FLOW_TARGETS):
	$(MAKE) --no-print-directory -f flow/flow.mk LEVEL=$(lastword $(subst -, ,$@)) $(firstword $(subst -, ,$@))

# Keep the stages of a level in order, also when make runs jobs side by side
$(foreach level,$(FLOW_LEVELS),$(eval floorplan-$(level): synth-$(level)))
$(foreach level,$(FLOW_LEVELS),$(eval place-$(level): floorplan-$(level)))
$(foreach level,$(FLOW_LEVELS),$(eval cts-$(level) check-$(level): place-$(level)))
$(foreach level,$(FLOW_LEVELS),$(eval equiv-$(level): final-$(level)))
$(foreach level,$(FLOW_LEVELS),$(eval grt-$(level): cts-$(level)))
$(foreach level,$(FLOW_LEVELS),$(eval route-$(level): grt-$(level)))
$(foreach level,$(FLOW_LEVELS),$(eval eco-$(level): route-$(level)))
$(foreach level,$(FLOW_LEVELS),$(eval final-$(level): eco-$(level)))
$(foreach level,$(FLOW_LEVELS),$(eval abstract-$(level): final-$(level)))

# The top places the partition by the views of its final layout
floorplan-cta_top: abstract-cta_meas

else

include tools/tools.mk
include flow/$(LEVEL)/config.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: synth floorplan place cts grt route eco final abstract image equiv check outline-bad unit-cells FORCE

BUILD := build/$(LEVEL)
SYNTH_DIR := $(BUILD)/synth
RESULTS := $(BUILD)/results
NETLIST := $(BUILD)/synth.v

# Stock flow in this level's folders
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/$(LEVEL)/config.mk $(ORFS_TOOL_VARS) WORK_HOME=$(BUILD) \
	RESULTS_DIR=$(RESULTS) LOG_DIR=$(BUILD)/logs REPORTS_DIR=$(BUILD)/reports \
	OBJECTS_DIR=$(BUILD)/objects

# Write a key file only when its content changes
# A stage is redone when the key of its inputs changes, never on dates alone.
define write_key
	@mkdir -p $(@D)
	@{ $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $(LEVEL) $(notdir $(basename $@)) inputs changed"; fi
endef

# Synthesis
SYNTH_SETTINGS = $(DESIGN_NAME) | $(LEVEL_BLACKBOXES) | $(LEVEL_INCLUDES) | $(SYNTH_DONT_USE) | $(SDC_HELPER_DIR) | \
	$(SYNTH_CLOCK_GATE) | $(TOOL_THREADS) | $(SYNTH_CMD) | $(TOOL_VERSIONS)
SYNTH_INPUTS = $(LEVEL_RTL) $(LEVEL_SDC) $(wildcard $(SDC_HELPER_DIR)/sdc.tcl) $(SYNTH_LIBS) $(SYNTH_TECH_LEF) tools/synth.tcl

$(BUILD)/synth.key: FORCE
	$(call write_key,sha256sum $(SYNTH_INPUTS); echo '$(SYNTH_SETTINGS)')

$(NETLIST): $(BUILD)/synth.key
	@echo "flow: synthesizing $(DESIGN_NAME)"
	@mkdir -p $(SYNTH_DIR)
	SYNTH_TOP=$(DESIGN_NAME) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(SYNTH_DIR) \
	SYNTH_SOURCES="$(LEVEL_RTL)" SYNTH_INCLUDES="$(LEVEL_INCLUDES)" \
	SYNTH_BLACKBOXES="$(LEVEL_BLACKBOXES)" SYNTH_SDC=$(LEVEL_SDC) SYNTH_SDC_DIRS="$(SDC_HELPER_DIR)" \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_TECH_LEF=$(SYNTH_TECH_LEF) \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_CLOCK_GATE="$(SYNTH_CLOCK_GATE)" \
	SYNTH_THREADS=$(TOOL_THREADS) \
	$(SYNTH_CMD) 2>&1 | tee $(SYNTH_DIR)/synth.log

synth: $(NETLIST)

# Floorplan: netlist to database, outline, macros, rows and grid
FLOORPLAN_FILES = flow/common.mk flow/$(LEVEL)/config.mk flow/tracks.tcl flow/fastroute.tcl flow/rows.tcl \
	flow/scan.tcl $(PRE_FLOORPLAN_TCL) $(MACRO_PLACEMENT_TCL) $(PDN_TCL) $(POST_PDN_TCL) \
	$(LEVEL_LEFS) $(LEVEL_SLOW_LIBS) $(LEVEL_FAST_LIBS)

$(BUILD)/floorplan.key: $(NETLIST) FORCE
	$(call write_key,sha256sum $(NETLIST) $(LEVEL_SDC) $(FLOORPLAN_FILES); echo '$(ORFS_TOOL_VARS) $(TOOL_VERSIONS) $(FLOW_HOME)')

$(BUILD)/floorplan.done: $(BUILD)/floorplan.key
	@echo "flow: floorplan of $(DESIGN_NAME)"
	@rm -f $@
	@mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(LEVEL_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	cp $(RESULTS)/2_floorplan.odb $(BUILD)/floorplan.odb
	ODB_FILE=$(BUILD)/floorplan.odb DEF_FILE=$(BUILD)/floorplan.def $(PNR_CMD) flow/write_def.tcl
	touch $@

floorplan: $(BUILD)/floorplan.done

# Placement: first placement, scan stitch, pins, placement, repair
PLACE_FILES = $(PRE_IO_PLACEMENT_TCL) $(POST_GLOBAL_PLACE_SKIP_IO_TCL) $(PRE_GLOBAL_PLACE_TCL) flow/sram_registers.tcl \
	$(POST_GLOBAL_PLACE_TCL) $(POST_DETAIL_PLACE_TCL) flow/spares.tcl flow/spare_status.tcl

$(BUILD)/place.key: $(BUILD)/floorplan.done FORCE
	$(call write_key,cat $(BUILD)/floorplan.key; sha256sum $(PLACE_FILES))

$(BUILD)/place.done: $(BUILD)/place.key
	@echo "flow: placement of $(DESIGN_NAME)"
	@rm -f $@
	$(ORFS) do-place
	cp $(RESULTS)/3_place.odb $(BUILD)/placed.odb
	ODB_FILE=$(BUILD)/placed.odb DEF_FILE=$(BUILD)/placed.def $(PNR_CMD) flow/write_def.tcl
	touch $@

place: $(BUILD)/place.done

# Clock tree and the timing repair after it
CTS_FILES = $(PRE_CTS_TCL) $(POST_CTS_TCL) flow/spare_status.tcl flow/sram_clocks.tcl flow/corners.tcl flow/port_reference.tcl \
	$(LEVEL_CTS_FILES)

$(BUILD)/cts.key: $(BUILD)/place.done FORCE
	$(call write_key,cat $(BUILD)/place.key; sha256sum $(CTS_FILES); echo '$(CTS_ARGS)')

$(BUILD)/cts.done: $(BUILD)/cts.key
	@echo "flow: clock tree of $(DESIGN_NAME)"
	@rm -f $@
	$(ORFS) do-cts
	cp $(RESULTS)/4_cts.odb $(BUILD)/cts.odb
	ODB_FILE=$(BUILD)/cts.odb DEF_FILE=$(BUILD)/cts.def $(PNR_CMD) flow/write_def.tcl
	touch $@

cts: $(BUILD)/cts.done

# Global route with repair, antennas and guides
GRT_FILES = $(FASTROUTE_TCL) $(PRE_GLOBAL_ROUTE_TCL) $(POST_GLOBAL_ROUTE_TCL) flow/corners.tcl

$(BUILD)/grt.key: $(BUILD)/cts.done FORCE
	$(call write_key,cat $(BUILD)/cts.key; sha256sum $(GRT_FILES))

$(BUILD)/grt.done: $(BUILD)/grt.key
	@echo "flow: global route of $(DESIGN_NAME)"
	@rm -f $@
	$(ORFS) do-5_1_grt
	cp $(RESULTS)/5_1_grt.odb $(BUILD)/grt.odb
	ODB_FILE=$(BUILD)/grt.odb DEF_FILE=$(BUILD)/grt.def $(PNR_CMD) flow/write_def.tcl
	touch $@

grt: $(BUILD)/grt.done

# Detailed route
$(BUILD)/route.key: $(BUILD)/grt.done FORCE
	$(call write_key,cat $(BUILD)/grt.key; sha256sum $(PRE_DETAIL_ROUTE_TCL) $(POST_DETAIL_ROUTE_TCL) /dev/null)

$(BUILD)/route.done: $(BUILD)/route.key
	@echo "flow: detailed route of $(DESIGN_NAME)"
	@rm -f $@
	$(ORFS) do-5_2_route
	cp $(RESULTS)/5_2_route.odb $(BUILD)/route.odb
	ODB_FILE=$(BUILD)/route.odb DEF_FILE=$(BUILD)/route.def $(PNR_CMD) flow/write_def.tcl
	touch $@

route: $(BUILD)/route.done

# Timing repair on the routed database
# The script runs in the stock flow's environment, which loads the
# libraries of both corners, and writes 5_4_eco.odb beside the route.
$(BUILD)/eco.key: $(BUILD)/route.done FORCE
	$(call write_key,cat $(BUILD)/route.key; sha256sum flow/eco.tcl flow/sram_clocks.tcl flow/corners.tcl flow/cut_resistance.tcl \
	  flow/port_reference.tcl $(LEVEL_ECO_FILES); echo '$(ROUTED_REPAIR_ARGS)')

$(BUILD)/eco.done: $(BUILD)/eco.key
	@echo "flow: routed timing repair of $(DESIGN_NAME)"
	@rm -f $@
	$(ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	cp $(RESULTS)/5_4_eco.odb $(BUILD)/eco.odb
	cp $(RESULTS)/5_4_eco.sdc $(BUILD)/eco.sdc
	ODB_FILE=$(BUILD)/eco.odb DEF_FILE=$(BUILD)/eco.def $(PNR_CMD) flow/write_def.tcl
	touch $@

eco: $(BUILD)/eco.done

# Fill, final database, netlist, parasitics and the merged GDS
# The level's own cell must hold every shape once in the raw merged GDS,
# so the repeat check runs on it before any cleaning. The router can write
# a net's patch rectangle twice, so repeated patches of a net are removed
# from the final DEF before the merge. The kit's SRAM and
# standard cells come out of the merge with repeated shapes, which the
# cleaning then removes from each cell. The GDS's
# dates are zeroed, so that a rebuild from the same inputs gives the same
# file and sign-off sees the same layout. The stock finishing steps run in a folder of their own, on the repaired
# database under the name that they expect, so that the route's results
# stay as they were.
FINISH := $(BUILD)/finish

$(BUILD)/final.key: $(BUILD)/eco.done FORCE
	$(call write_key,cat $(BUILD)/eco.key; sha256sum $(ADDITIONAL_GDS) $(PRE_FILLCELL_TCL) flow/gds_clean.py flow/gds_dates.py flow/final_timing.tcl flow/def_patches.py \
	  scripts/handoff/check_repeats.py /dev/null)

$(BUILD)/final.done: $(BUILD)/final.key
	@echo "flow: finishing $(DESIGN_NAME)"
	@rm -f $@
	rm -rf $(FINISH)
	mkdir -p $(FINISH)
	cp $(BUILD)/eco.odb $(FINISH)/5_2_route.odb
	cp $(BUILD)/eco.sdc $(FINISH)/5_1_grt.sdc
	$(ORFS) RESULTS_DIR=$(FINISH) do-5_3_fillcell do-5_route do-5_route.sdc do-finish
	python3 -B flow/def_patches.py $(FINISH)/6_final.def
	$(ORFS) RESULTS_DIR=$(FINISH) do-gds
	cp $(FINISH)/6_final.odb $(BUILD)/final.odb
	cp $(FINISH)/6_final.def $(BUILD)/final.def
	cp $(FINISH)/6_final.v $(BUILD)/final.v
	cp $(FINISH)/6_final.sdc $(BUILD)/final.sdc
	python3 -B scripts/handoff/check_repeats.py --cell $(DESIGN_NAME) $(FINISH)/6_final.gds
	cp $(FINISH)/6_final.gds $(BUILD)/final.gds
	python3 -B flow/gds_clean.py $(BUILD)/final.gds
	python3 -B flow/gds_dates.py $(BUILD)/final.gds
	$(if $(FINAL_TIMING_CORNERS),$(MAKE) --no-print-directory -f flow/flow.mk LEVEL=$(LEVEL) final-timing)
	touch $@

final: $(BUILD)/final.done

# Final timing of each corner, one session a corner
# The place-and-route tool's own extraction reads 2.8% more wire
# capacitance than the kit's rules give in OpenROAD, and its timer takes
# the early arrival of an output delay's reference register for setup
# where OpenROAD takes the late one. On the partition of release 1.3 that
# read setup 77 ps worse at slow and 62 ps worse at fast than sign-off, so
# the last report is OpenROAD's, on the final DEF.
FINAL_TIMING_DIR := $(BUILD)/timing
STDCELL_LIB_slow := $(FLOW_HOME)/platforms/$(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
STDCELL_LIB_fast := $(FLOW_HOME)/platforms/$(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
STDCELL_LIB_typ := $(FLOW_HOME)/platforms/$(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CORNER_LIBS_slow = $(STDCELL_LIB_slow) $(ADDITIONAL_SLOW_LIBS)
CORNER_LIBS_fast = $(STDCELL_LIB_fast) $(ADDITIONAL_FAST_LIBS)
CORNER_LIBS_typ = $(STDCELL_LIB_typ) $(ADDITIONAL_TYP_LIBS)
WIRE_CAP_SCALE_typ := 1

.PHONY: final-timing final-timing-corners

final-timing:
	rm -rf $(FINAL_TIMING_DIR)
	mkdir -p $(FINAL_TIMING_DIR)
	$(MAKE) --no-print-directory -f flow/flow.mk LEVEL=$(LEVEL) -j $(words $(FINAL_TIMING_CORNERS)) final-timing-corners
	grep -h '^timing: final' $(foreach corner,$(FINAL_TIMING_CORNERS),$(FINAL_TIMING_DIR)/$(corner).log) | tee $(FINAL_TIMING_DIR)/summary.txt
	test "$$(wc -l < $(FINAL_TIMING_DIR)/summary.txt)" -eq $(words $(FINAL_TIMING_CORNERS))

final-timing-corners: $(foreach corner,$(FINAL_TIMING_CORNERS),$(FINAL_TIMING_DIR)/$(corner).log)

$(FINAL_TIMING_DIR)/%.log:
	TIMING_CORNER=$* LIB_FILES="$(CORNER_LIBS_$*)" WIRE_CAP_SCALE=$(WIRE_CAP_SCALE_$*) \
	LEF_FILES="$(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)" \
	DEF_FILE=$(BUILD)/final.def TECH_LEF=$(ABSTRACT_TECH_LEF) RCX_RULES=$(ABSTRACT_RCX_RULES) \
	SPEF_FILE=$(FINAL_TIMING_DIR)/$*.spef SDC_HELPER=$(SDC_HELPER_DIR)/sdc.tcl SDC_FILE=$(LEVEL_SDC) \
	openroad -exit -no_init -threads $(TOOL_THREADS) flow/final_timing.tcl > $@.new 2>&1 || { tail -n 20 $@.new; exit 1; }
	mv $@.new $@

# Hand-off views of a level, one session a corner, copied to views/
# The views are written from a copy of the final constraints without the
# driving cells, which name the slow library and would enter every arc.
ABSTRACT_SOURCE := 6_final
ABSTRACT_DIR := $(BUILD)/abstract
VIEWS_DIR := $(BUILD)/views
ABSTRACT_CORNERS := slow fast typ

# Parasitics of the views
# The final layout is extracted again with the technology LEF's via
# resistances, ten times the platform's, as sign-off extracts it. From the
# flow's own extraction the partition's views read its clock tree about
# 70 ps early, and so hold into it that much better than flat timing.
ABSTRACT_TECH_LEF := $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_tech.lef
ABSTRACT_RCX_RULES := $(FLOW_HOME)/platforms/$(PLATFORM)/rcx_patterns.rules
ABSTRACT_SPEF := $(ABSTRACT_DIR)/extracted.spef

# Wire capacitance of each corner against the extraction, as sign-off
# scales it
WIRE_CAP_SCALE_slow := 1.12
WIRE_CAP_SCALE_fast := 0.88

$(BUILD)/abstract.done: $(BUILD)/final.done flow/flow.mk flow/extract.tcl flow/cut_resistance.tcl
	@echo "flow: views of $(DESIGN_NAME)"
	@rm -f $@
	rm -rf $(ABSTRACT_DIR)
	mkdir -p $(ABSTRACT_DIR)
	cp $(FINISH)/$(ABSTRACT_SOURCE).odb $(ABSTRACT_DIR)/
	grep -v '^set_driving_cell' $(FINISH)/$(ABSTRACT_SOURCE).sdc > $(ABSTRACT_DIR)/$(ABSTRACT_SOURCE).sdc
	ODB_FILE=$(FINISH)/$(ABSTRACT_SOURCE).odb TECH_LEF=$(ABSTRACT_TECH_LEF) RCX_RULES=$(ABSTRACT_RCX_RULES) \
	SPEF_FILE=$(ABSTRACT_SPEF) $(PNR_CMD) flow/extract.tcl 2>&1 | tee $(ABSTRACT_DIR)/extract.log
	grep -q '^\*C_UNIT 1 PF$$' $(ABSTRACT_SPEF) || { echo "flow: $(ABSTRACT_SPEF) has no capacitance unit of 1 PF to scale"; exit 1; }
	for corner in $(ABSTRACT_CORNERS); do \
	  case $$corner in slow) scale=$(WIRE_CAP_SCALE_slow) ;; fast) scale=$(WIRE_CAP_SCALE_fast) ;; *) scale=1 ;; esac; \
	  sed "s/^\*C_UNIT 1 PF$$/*C_UNIT $$scale PF/" $(ABSTRACT_SPEF) > $(ABSTRACT_DIR)/$(ABSTRACT_SOURCE).spef; \
	  $(ORFS) RESULTS_DIR=$(ABSTRACT_DIR) LOG_DIR=$(ABSTRACT_DIR) do-generate_abstract ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) CORNERS=$$corner || exit 1; \
	done
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	cp $(ABSTRACT_DIR)/$(DESIGN_NAME).lef $(foreach corner,$(ABSTRACT_CORNERS),$(ABSTRACT_DIR)/$(DESIGN_NAME)_$(corner).lib) $(VIEWS_DIR)/
	cp $(BUILD)/final.gds $(VIEWS_DIR)/$(DESIGN_NAME).gds
	cp $(BUILD)/final.v $(VIEWS_DIR)/$(DESIGN_NAME).v
	cp $(ABSTRACT_SPEF) $(VIEWS_DIR)/$(DESIGN_NAME).spef
	touch $@

abstract: $(BUILD)/abstract.done

# Equivalence of the routed netlist with the RTL
# The placed netlist is proved equal to the RTL, guided by the synthesis
# stages, and the routed netlist equal to the placed one. A direct proof of
# the routed netlist against the RTL found no answer in 30 minutes on a
# lane multiplier that the routed repair had rebuilt, while the two steps
# take about a minute. Scan is held off and the scan outputs are left out.
EQUIV_DIR := $(BUILD)/equiv
EQUIV_SETTINGS = EQUIV_TOP=$(DESIGN_NAME) EQUIV_LIBS="$(SYNTH_LIBS)" EQUIV_REMOVE_PORTS="$(EQUIV_REMOVE_PORTS)" \
	EQUIV_CLOCKS="$(EQUIV_CLOCKS)" EQUIV_CONSTANTS="$(EQUIV_CONSTANTS)" EQUIV_THREADS=$(TOOL_THREADS) \
	EQUIV_BUDGET=$(EQUIV_BUDGET)

$(BUILD)/equiv.done: $(BUILD)/final.done
	@rm -f $@
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/placed $(EQUIV_DIR)/routed
	ODB_FILE=$(BUILD)/placed.odb NETLIST_FILE=$(EQUIV_DIR)/placed/placed.v REMOVE_PORTS="$(EQUIV_REMOVE_PORTS)" \
	$(PNR_CMD) flow/write_netlist.tcl
	ODB_FILE=$(BUILD)/final.odb NETLIST_FILE=$(EQUIV_DIR)/routed/final.v REMOVE_PORTS="$(EQUIV_REMOVE_PORTS)" \
	$(PNR_CMD) flow/write_netlist.tcl
	$(EQUIV_SETTINGS) EQUIV_DIR=$(EQUIV_DIR)/placed EQUIV_NETLIST=$(EQUIV_DIR)/placed/placed.v \
	EQUIV_SOURCES="$(LEVEL_RTL)" EQUIV_INCLUDES="$(LEVEL_INCLUDES)" EQUIV_BLACKBOXES="$(LEVEL_BLACKBOXES)" \
	EQUIV_STAGES=$(SYNTH_DIR)/stages $(EQUIV_CMD)
	$(EQUIV_SETTINGS) EQUIV_DIR=$(EQUIV_DIR)/routed EQUIV_NETLIST=$(EQUIV_DIR)/routed/final.v \
	EQUIV_REFERENCE_NETLIST=$(EQUIV_DIR)/placed/placed.v EQUIV_REFERENCE_BOXES=$(EQUIV_DIR)/placed/in/ref.v.boxes \
	$(EQUIV_CMD)
	touch $@

equiv: $(BUILD)/equiv.done

# Cell count of each unit and of the partition at 24, 16 and 12 lanes
unit-cells:
	SYNTH_EXE=$(SYNTH_EXE) TOOL_THREADS=$(TOOL_THREADS) SYNTH_LIBS="$(SYNTH_LIBS)" \
	SYNTH_TECH_LEF=$(SYNTH_TECH_LEF) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) bash tools/unit_cells.sh

# Picture of the latest database, from its DEF
IMAGE_STAGE ?= $(basename $(notdir $(lastword $(wildcard $(addprefix $(BUILD)/,\
	floorplan.def placed.def cts.def grt.def route.def eco.def final.def)))))

IMAGE_WIDTH ?= 2400

image:
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(BUILD)/$(IMAGE_STAGE).def IMAGE_FILE=$(BUILD)/$(IMAGE_STAGE).png IMAGE_WIDTH=$(IMAGE_WIDTH) \
	LEF_FILES="$(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)" \
	openroad -exit -no_init -threads $(TOOL_THREADS) flow/image.tcl

# Floorplan, scan, spare and pin register targets of the placed level
CHECK_FLOORPLAN = LEVEL=$(LEVEL) SCAN_CHAINS="$(CHECK_CHAINS)" \
	ROUTING_LAYERS="$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)" \
	LEF_FILES="$(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)" \
	openroad -exit -no_init -threads $(TOOL_THREADS) scripts/check_floorplan.tcl

check: $(BUILD)/place.done
	DEF_FILE=$(BUILD)/placed.def $(CHECK_FLOORPLAN)
ifeq ($(LEVEL),cta_top)
	python3 -B scripts/check_outline.py --lef $(OUTLINE_LEFS) \
	  --partition-def build/cta_meas/floorplan.def --top-def $(BUILD)/floorplan.def \
	  --partition-placed-def build/cta_meas/placed.def --top-placed-def $(BUILD)/placed.def
endif

# The same targets on the final layout, where the spares must not have moved
.PHONY: check-final

check-final: $(BUILD)/final.done
	DEF_FILE=$(BUILD)/final.def DEF_STAGE=final $(CHECK_FLOORPLAN)

# Starting utilization and aspect of the block, from both floorplans and
# the spares of both placed levels
OUTLINE_LEFS = $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)

# The outline check on a bad input: the top's rows and die a third wider
outline-bad: $(BUILD)/place.done
	mkdir -p $(BUILD)/outline-bad
	awk '/^DIEAREA/ {$$7 = int($$7 * 4 / 3)} /^ROW / {$$8 = int($$8 * 4 / 3)} {print}' \
	  $(BUILD)/floorplan.def > $(BUILD)/outline-bad/floorplan.def
	! python3 -B scripts/check_outline.py --lef $(OUTLINE_LEFS) --partition-def build/cta_meas/floorplan.def \
	  --top-def $(BUILD)/outline-bad/floorplan.def \
	  --partition-placed-def build/cta_meas/placed.def --top-placed-def $(BUILD)/placed.def \
	  > $(BUILD)/outline-bad/check.log 2>&1
	grep "FAIL" $(BUILD)/outline-bad/check.log | sed 's/^/outline-bad: the bad input gave: /'
	grep -q "FAIL starting utilization" $(BUILD)/outline-bad/check.log
	grep -q "FAIL aspect" $(BUILD)/outline-bad/check.log
	@echo "outline-bad: the check failed on the widened outline, as it must"

# The raw GDS repeat check on a bad input: copies of the level's raw
# merged GDS whose own cell holds one shape, one label or one instance
# twice must each fail
REPEATS_BAD := $(BUILD)/repeats-bad

.PHONY: repeats-bad

repeats-bad: $(BUILD)/final.done
	rm -rf $(REPEATS_BAD)
	mkdir -p $(REPEATS_BAD)
	python3 -B scripts/handoff/repeat_gds.py $(FINISH)/6_final.gds $(REPEATS_BAD)
	for case in shape label instance; do \
	  ! python3 -B scripts/handoff/check_repeats.py --cell $(DESIGN_NAME) $(REPEATS_BAD)/6_final_$$case.gds \
	    > $(REPEATS_BAD)/$$case.log 2>&1 || { cat $(REPEATS_BAD)/$$case.log; exit 1; }; \
	  grep -Eq "FAIL 6_final_$$case.gds: 1 of 1 cells hold repeats \((shapes 1, instances 0|shapes 0, instances 1)\)" \
	    $(REPEATS_BAD)/$$case.log || { cat $(REPEATS_BAD)/$$case.log; exit 1; }; \
	  echo "repeats-bad: the raw GDS check failed on the repeated $$case, as it must"; \
	done

# The spare and pin register checks on bad inputs
# A copy of the placed level loses every spare with its tie nets, and in the
# partition the registers that the check finds behind the fe_ pins move
# 900 um east. The run on the placed level only names those registers, so
# its verdict is not used here. Three more copies each break one spare
# rule: every even cluster loses its buffer_1, one spare moves 150 um east
# and one spare is no longer fixed.
SPARES_BAD := $(BUILD)/spares-bad

.PHONY: spares-bad

spares-bad: $(BUILD)/place.done
	rm -rf $(SPARES_BAD)
	mkdir -p $(SPARES_BAD)/role $(SPARES_BAD)/spread $(SPARES_BAD)/status
ifeq ($(LEVEL),cta_meas)
	DEF_FILE=$(BUILD)/placed.def $(CHECK_FLOORPLAN) > $(SPARES_BAD)/placed.log 2>&1 || true
	sed -n 's/^floorplan-check: \(FAIL \)\{0,1\}fe_[^ ]* register \([^ ]*\) .*/\2/p' \
	  $(SPARES_BAD)/placed.log > $(SPARES_BAD)/registers.txt
	test -s $(SPARES_BAD)/registers.txt
else
	touch $(SPARES_BAD)/registers.txt
endif
	@echo "spares-bad: the placed level without spares"
	awk 'FILENAME == ARGV[1] {moved[$$1] = 1; next} \
	  /^UNITS DISTANCE MICRONS/ {shift = 900 * $$4} \
	  /^COMPONENTS / {section = "components"} \
	  /^(SPECIALNETS|NETS) / {section = "nets"} \
	  /^END / {section = ""} \
	  section != "" && $$1 == "-" {dropped = section == "components" ? $$2 ~ /^spare_c/ : $$2 ~ /^spare_c[0-9]+_low_/} \
	  dropped {if ($$NF == ";") dropped = 0; next} \
	  section == "components" && $$2 in moved {for (i = 1; i < NF; i++) if ($$i == "PLACED" || $$i == "FIXED") $$(i + 2) += shift} \
	  section == "nets" {gsub(/ \( spare_c[^ ]* [^ ]* \)/, "")} \
	  {print}' $(SPARES_BAD)/registers.txt $(BUILD)/placed.def > $(SPARES_BAD)/placed.def
	! grep -q spare_c $(SPARES_BAD)/placed.def
	! DEF_FILE=$(SPARES_BAD)/placed.def $(CHECK_FLOORPLAN) > $(SPARES_BAD)/check.log 2>&1
	grep -m 5 "FAIL" $(SPARES_BAD)/check.log | sed 's/^/spares-bad: the bad input without spares gave: /'
	grep -q "FAIL no spare clusters" $(SPARES_BAD)/check.log
	grep -q "FAIL none of .* row points" $(SPARES_BAD)/check.log
	test "$$(grep -c 'FAIL no unused .* spare is left' $(SPARES_BAD)/check.log)" -eq 10
ifeq ($(LEVEL),cta_meas)
	test "$$(grep -c 'FAIL fe_.* register' $(SPARES_BAD)/check.log)" -eq "$$(wc -l < $(SPARES_BAD)/registers.txt)"
endif

	@echo "spares-bad: every even cluster without its buffer_1"
	awk '/^COMPONENTS / {section = "components"} \
	  /^NETS / {section = "nets"} \
	  /^END / {section = ""} \
	  section == "components" && $$1 == "-" && $$2 ~ /^spare_c[0-9]*[02468]_buffer_1$$/ {skip = 1} \
	  skip {if ($$NF == ";") skip = 0; next} \
	  section == "nets" {gsub(/ \( spare_c[0-9]*[02468]_buffer_1 A \)/, "")} \
	  {print}' $(BUILD)/placed.def > $(SPARES_BAD)/role/placed.def
	test "$$(grep -c '^ *- spare_c[0-9]*_buffer_1 ' $(SPARES_BAD)/role/placed.def)" -lt \
	  "$$(grep -c '^ *- spare_c[0-9]*_buffer_1 ' $(BUILD)/placed.def)"
	! DEF_FILE=$(SPARES_BAD)/role/placed.def $(CHECK_FLOORPLAN) > $(SPARES_BAD)/role/check.log 2>&1
	grep "FAIL .* buffer_1\|of a spare cluster" $(SPARES_BAD)/role/check.log | tail -n 3 | sed 's/^/spares-bad: the bad input role gave: /'
	grep -q "FAIL [0-9]* of [0-9]* row points lie beyond 200 um of an unused buffer_1" $(SPARES_BAD)/role/check.log
	grep -q "ok   [0-9]* row points within 200 um of a spare cluster" $(SPARES_BAD)/role/check.log
	test "$$(grep -c 'FAIL .* row points lie beyond' $(SPARES_BAD)/role/check.log)" -eq 1

	@echo "spares-bad: spare_c001_xor2 moved 150 um east"
	awk '/^UNITS DISTANCE MICRONS/ {shift = 150 * $$4} \
	  $$1 == "-" && $$2 == "spare_c001_xor2" {for (i = 1; i < NF; i++) if ($$i == "FIXED") $$(i + 2) += shift} \
	  {print}' $(BUILD)/placed.def > $(SPARES_BAD)/spread/placed.def
	! cmp -s $(BUILD)/placed.def $(SPARES_BAD)/spread/placed.def
	! DEF_FILE=$(SPARES_BAD)/spread/placed.def $(CHECK_FLOORPLAN) > $(SPARES_BAD)/spread/check.log 2>&1
	grep "FAIL" $(SPARES_BAD)/spread/check.log | head -n 3 | sed 's/^/spares-bad: the bad input spread gave: /'
	grep -q "FAIL spare spare_c001_xor2 lies .* um from its cluster centre, at most 40 allowed" $(SPARES_BAD)/spread/check.log

	@echo "spares-bad: spare_c001_inv_0 placed, not fixed"
	awk '$$1 == "-" && $$2 == "spare_c001_inv_0" {sub(/ FIXED /, " PLACED ")} {print}' \
	  $(BUILD)/placed.def > $(SPARES_BAD)/status/placed.def
	grep -q "^ *- spare_c001_inv_0 .* PLACED " $(SPARES_BAD)/status/placed.def
	! DEF_FILE=$(SPARES_BAD)/status/placed.def $(CHECK_FLOORPLAN) > $(SPARES_BAD)/status/check.log 2>&1
	grep "FAIL" $(SPARES_BAD)/status/check.log | sed 's/^/spares-bad: the bad input status gave: /'
	grep -q "FAIL spares not fixed from placement on: 1, the first spare_c001_inv_0 PLACED" $(SPARES_BAD)/status/check.log
	test "$$(grep -c "floorplan-check: FAIL " $(SPARES_BAD)/status/check.log)" -eq 1
ifeq ($(LEVEL),cta_meas)
	@echo "spares-bad: the check failed without spares and with the pin registers moved, without half the buffer_1 spares, on a spread cluster and on a spare not fixed, as it must"
else
	@echo "spares-bad: the check failed without spares, without half the buffer_1 spares, on a spread cluster and on a spare not fixed, as it must"
endif

endif
