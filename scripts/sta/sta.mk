# Timing and layout checks beyond sign-off

ifndef PNR_CMD
include tools/tools.mk
endif

STA_MAKEFILE := $(firstword $(MAKEFILE_LIST))
STA_PYTHON ?= python3 -B
STA_BUILD ?= build/sta
STA_SPEF_DIR ?= $(STA_BUILD)/spef
STA_TIMEOUT ?= 600
STA_CORNERS := slow fast
STA_TOP_MODES := func_on func_off shift
STA_MEAS_MODES := func_on shift
export STA_SDC_DIR ?= constraints

# Libraries of each corner
# The cells' Liberty is the platform's copy, which the layout flow, the
# partition's views and sign-off read. The kit's own copy under libs.ref is
# a later revision with pin capacitance ranges, which reads up to 0.17 ns
# less setup at the slow corner and 0.06 ns less hold at the fast one. The
# SRAMs' fast view is characterized at -55 C, the nearest to the cells'.
FLOW_HOME ?= /opt/orfs/flow
STA_CELL_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
STA_KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STA_SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export STA_LIBS_slow := $(STA_CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach sram,$(STA_SRAMS),$(STA_KIT_LIBS)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
export STA_LIBS_fast := $(STA_CELL_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach sram,$(STA_SRAMS),$(STA_KIT_LIBS)/sg13g2_sram/lib/$(sram)_fast_1p32V_m55C.lib)

export STA_LIBS_typ := $(STA_CELL_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach sram,$(STA_SRAMS),$(STA_KIT_LIBS)/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib)

# Wire capacitance of each corner against the extraction, as sign-off scales it
STA_CAP_SCALE_slow := 1.12
STA_CAP_SCALE_fast := 0.88
STA_CAP_SCALE_typ := 1

# Final layouts of both levels
STA_MEAS_SPEF ?= build/cta_meas/finish/6_final.spef
STA_TOP_SPEF ?= build/cta_top/finish/6_final.spef
STA_MEAS_VIEWS ?= build/cta_meas/views
STA_MEAS_DEF ?= build/cta_meas/final.def
STA_TOP_DEF ?= build/cta_top/final.def
export STA_MEAS_ODB ?= build/cta_meas/final.odb
export STA_MEAS_NETLIST ?= build/cta_meas/final.v
export STA_TOP_ODB ?= build/cta_top/final.odb
export STA_TOP_NETLIST ?= build/cta_top/final.v
export STA_MEAS_LIB_slow = $(STA_MEAS_VIEWS)/cta_meas_slow.lib
export STA_MEAS_LIB_fast = $(STA_MEAS_VIEWS)/cta_meas_fast.lib
export STA_MEAS_LIB_typ = $(STA_MEAS_VIEWS)/cta_meas_typ.lib
export STA_MEAS_SPEF_slow = $(STA_SPEF_DIR)/cta_meas.slow.spef
export STA_MEAS_SPEF_fast = $(STA_SPEF_DIR)/cta_meas.fast.spef
export STA_TOP_SPEF_slow = $(STA_SPEF_DIR)/cta_top.slow.spef
export STA_TOP_SPEF_fast = $(STA_SPEF_DIR)/cta_top.fast.spef
export STA_TOP_SPEF_typ = $(STA_SPEF_DIR)/cta_top.typ.spef

# Sessions of the layout table and the levels whose slew limits are read
STA_LAYOUT_RUNS ?= $(foreach corner,$(STA_CORNERS),\
	$(foreach mode,$(STA_MEAS_MODES),cta_meas.$(mode).$(corner)) \
	$(foreach level,cta_top flat,$(foreach mode,$(STA_TOP_MODES),$(level).$(mode).$(corner))))
STA_SLEW_LEVELS ?= cta_meas cta_top

.PHONY: sta sta-flat sta-lanes sta-layout sta-slew sta-endpoints sta-eco-paths sta-bad-eco-paths sta-race sta-bad-race \
	sta-bad sta-bad-flat sta-bad-flat-reference sta-bad-lanes sta-bad-layout sta-bad-slew sta-bad-slew-unparsed

# Run every check, one after another, and fail at the end if any failed
# $(1): target, $(2): checks
sta_all = failed=""; \
	for check in $(2); do $(MAKE) --no-print-directory -f $(STA_MAKEFILE) $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "$(1): FAIL,$$failed failed"; exit 1; fi; echo "$(1): PASS"

sta:
	@$(call sta_all,sta,sta-flat sta-lanes sta-layout sta-slew)

# Scale the parasitics of the levels that a check reads
# $(1): check, $(2): levels (flat stands for both)
sta_spef = $(foreach level,$(sort $(subst flat,cta_meas cta_top,$(2))),$(foreach corner,$(STA_CORNERS),\
	$(STA_PYTHON) scripts/sta/scale_spef.py --check sta-$(1) --scale $(STA_CAP_SCALE_$(corner)) \
	$(if $(filter cta_meas,$(level)),$(STA_MEAS_SPEF),$(STA_TOP_SPEF)) $(STA_SPEF_DIR)/$(level).$(corner).spef || exit 1;))

# Run one session of a check, keep its log and exit code, and show its progress
# $(1): check, $(2): session name, $(3): settings
sta_session = echo "sta-$(1): session $(2)"; \
	log=$(STA_BUILD)/$(1)/$(2).log; \
	if env $(3) STA_RESULTS=$(STA_BUILD)/$(1)/$(2).txt timeout $(STA_TIMEOUT) $(PNR_CMD) scripts/sta/$(1).tcl > $$log 2>&1; \
	then echo 0 > $$log.rc; else echo $$? > $$log.rc; fi; \
	grep -a "^$(1): " $$log || true

sta_word = $(word $(1),$(subst ., ,$(2)))

# Layouts whose antenna diodes the netlists leave out
sta_layouts = --def cta_meas=$(STA_MEAS_DEF) --def cta_top=$(STA_TOP_DEF)

# Flat timing of the top with the partition linked in, against its views
# The views session of each mode and corner runs first and records the
# registers that the port delays count from, which the flat session reuses.
sta-flat:
	@rm -rf $(STA_BUILD)/flat && mkdir -p $(STA_BUILD)/flat
	@$(call sta_spef,flat,flat)
	@$(foreach corner,$(STA_CORNERS),$(foreach mode,$(STA_TOP_MODES),$(foreach view,views flat,\
	  $(call sta_session,flat,$(mode).$(corner).$(view),STA_MODE=$(mode) STA_CORNER=$(corner) STA_VIEW=$(view) \
	  STA_REFERENCES=$(STA_BUILD)/flat/$(mode).$(corner).references);)))
	@$(STA_PYTHON) scripts/sta/flat_summary.py $(STA_BUILD)/flat $(sta_layouts) --modes "$(STA_TOP_MODES)" --corners "$(STA_CORNERS)"

# Paths through the spares that an ECO of the top used, in every mode at
# both corners, with the partition as its view
STA_ECO_SPARES ?= build/cta_top_eco/finish/spares_used.tsv
STA_ECO_SESSIONS = $(foreach corner,$(STA_CORNERS),$(foreach mode,$(STA_TOP_MODES),$(mode).$(corner)))

sta-eco-paths:
	@rm -rf $(STA_BUILD)/eco_paths && mkdir -p $(STA_BUILD)/eco_paths
	@$(call sta_spef,eco_paths,cta_top)
	@$(foreach session,$(STA_ECO_SESSIONS),$(call sta_session,eco_paths,$(session),\
	  STA_MODE=$(call sta_word,1,$(session)) STA_CORNER=$(call sta_word,2,$(session)) STA_ECO_SPARES=$(STA_ECO_SPARES));)
	@$(STA_PYTHON) scripts/sta/eco_summary.py $(STA_BUILD)/eco_paths --sessions "$(STA_ECO_SESSIONS)" \
	  --output $(STA_BUILD)/eco_paths/table.tsv

# Race of core_rst_n into the AHB slave at every corner
# The bridge's ERROR must reach the response register ahead of the
# clamped read data at the read data register, from the stage 2 flop of
# the core reset's hclk synchronizer that STA_RACE_STAGE names.
STA_RACE_CORNERS := slow typ fast
STA_RACE_STAGE ?= u_core_reset_hclk.stage2_q*

sta-race:
	@rm -rf $(STA_BUILD)/race && mkdir -p $(STA_BUILD)/race
	@$(foreach corner,$(STA_RACE_CORNERS),$(STA_PYTHON) scripts/sta/scale_spef.py --check sta-race \
	  --scale $(STA_CAP_SCALE_$(corner)) $(STA_TOP_SPEF) $(STA_SPEF_DIR)/cta_top.$(corner).spef || exit 1;)
	@$(foreach corner,$(STA_RACE_CORNERS),$(call sta_session,race,func_on.$(corner),\
	  STA_MODE=func_on STA_CORNER=$(corner) STA_RACE_STAGE=$(STA_RACE_STAGE));)
	@failed=0; for corner in $(STA_RACE_CORNERS); do \
	  if [ "$$(cat $(STA_BUILD)/race/func_on.$$corner.log.rc)" != 0 ]; then failed=1; fi; \
	done; \
	cat $(STA_BUILD)/race/func_on.*.txt > $(STA_BUILD)/race/table.tsv; \
	if [ $$failed = 1 ] || [ "$$(wc -l < $(STA_BUILD)/race/table.tsv)" != $(words $(STA_RACE_CORNERS)) ]; then \
	  echo "race: FAIL, the response does not lead at every corner"; exit 1; fi; \
	echo "race: PASS, the response leads the clamped read data at $(STA_RACE_CORNERS), table $(STA_BUILD)/race/table.tsv"

# Failing setup endpoints of both levels at the slow corner, by class
# The partition is timed alone and the top with the partition's view, in
# each functional mode. STA_ENDPOINT_MARGIN lists the endpoints below that
# slack instead of below zero. The classes and their patterns are in
# endpoint_classes.py, and an endpoint that no class takes fails the check.
STA_ENDPOINT_SESSIONS ?= cta_meas.func_on.slow cta_top.func_on.slow cta_top.func_off.slow
STA_ENDPOINT_MARGIN ?= 0.0

sta-endpoints:
	@rm -rf $(STA_BUILD)/endpoints && mkdir -p $(STA_BUILD)/endpoints
	@$(call sta_spef,endpoints,$(sort $(foreach session,$(STA_ENDPOINT_SESSIONS),$(call sta_word,1,$(session)))))
	@$(foreach session,$(STA_ENDPOINT_SESSIONS),$(call sta_session,endpoints,$(session),\
	  STA_LEVEL=$(subst cta_top,views,$(call sta_word,1,$(session))) STA_MODE=$(call sta_word,2,$(session)) \
	  STA_CORNER=$(call sta_word,3,$(session)) STA_ENDPOINT_MARGIN=$(STA_ENDPOINT_MARGIN));)
	@$(STA_PYTHON) scripts/sta/endpoint_classes.py $(STA_BUILD)/endpoints --sessions "$(STA_ENDPOINT_SESSIONS)" \
	  --output $(STA_BUILD)/endpoints/classes.rst

# Lane accumulate loop in one cycle, on the partition at the slow corner
sta-lanes:
	@rm -rf $(STA_BUILD)/lanes && mkdir -p $(STA_BUILD)/lanes
	@$(call sta_spef,lanes,cta_meas)
	@$(call sta_session,lanes,func_on.slow,STA_MODE=func_on STA_CORNER=slow \
	  STA_LANE_REPORT=$(STA_BUILD)/lanes/paths.rpt STA_LANE_PAIRS=$(STA_BUILD)/lanes/pairs.txt)
	@$(STA_PYTHON) scripts/sta/lane_paths.py $(STA_BUILD)/lanes --run func_on.slow

# Utilization, clock insertion delay and port register skew of each level
sta-layout:
	@rm -rf $(STA_BUILD)/layout && mkdir -p $(STA_BUILD)/layout
	@$(call sta_spef,layout,$(foreach run,$(STA_LAYOUT_RUNS),$(call sta_word,1,$(run))))
	@$(foreach run,$(STA_LAYOUT_RUNS),$(call sta_session,layout,$(run),\
	  STA_LEVEL=$(call sta_word,1,$(run)) STA_MODE=$(call sta_word,2,$(run)) STA_CORNER=$(call sta_word,3,$(run)));)
	@$(STA_PYTHON) scripts/sta/layout_table.py $(STA_BUILD)/layout --runs "$(STA_LAYOUT_RUNS)" \
	  --output $(STA_BUILD)/layout/table.rst $(if $(filter flat.%,$(STA_LAYOUT_RUNS)),$(sta_layouts))

# Clock tree slew against every set_max_transition -clock_path of the modes
# Sessions run only for the levels and modes that such a limit names, and
# the flat top is held to the top's limits.
STA_SLEW_FILES = $(foreach level,$(STA_SLEW_LEVELS),$(foreach mode,$(if $(filter cta_meas,$(level)),$(STA_MEAS_MODES),$(STA_TOP_MODES)),\
	$(level):$(mode):$(STA_SDC_DIR)/$(level)/$(mode).sdc $(if $(STA_EXTRA_SDC),$(level):$(mode):$(STA_EXTRA_SDC))))

sta-slew:
	@rm -rf $(STA_BUILD)/slew && mkdir -p $(STA_BUILD)/slew
	@$(STA_PYTHON) scripts/sta/clock_slew.py scan --output $(STA_BUILD)/slew/limits.tsv $(STA_SLEW_FILES)
	@if [ -s $(STA_BUILD)/slew/limits.tsv ]; then \
	  $(call sta_spef,slew,$(subst cta_top,flat,$(STA_SLEW_LEVELS))) \
	  runs=""; \
	  for pair in $$(cut -f1,2 $(STA_BUILD)/slew/limits.tsv | tr '\t' . | sort -u); do \
	    level=$${pair%%.*}; mode=$${pair#*.}; \
	    for corner in $(STA_CORNERS); do \
	      for session_level in $$level $$([ $$level = cta_top ] && echo flat); do \
	        $(call sta_session,slew,$$session_level.$$mode.$$corner,STA_LEVEL=$$session_level STA_MODE=$$mode \
	          STA_CORNER=$$corner STA_SLEW_LIMITS=$(STA_BUILD)/slew/limits.tsv); \
	        runs="$$runs $$session_level.$$mode.$$corner"; \
	      done; \
	    done; \
	  done; \
	  $(STA_PYTHON) scripts/sta/clock_slew.py judge $(STA_BUILD)/slew --runs "$$runs" \
	    $(if $(filter cta_top,$(STA_SLEW_LEVELS)),$(sta_layouts)); \
	fi

# Each check on an input that it must reject
# The bad inputs are written here, and every check's output is kept in
# build/sta/bad/CHECK.log.
STA_BAD := $(STA_BUILD)/bad

sta-bad:
	@$(call sta_all,sta-bad,sta-bad-flat sta-bad-flat-reference sta-bad-lanes sta-bad-layout sta-bad-slew \
	  sta-bad-slew-unparsed)

# $(1): bad case, $(2): check, $(3): settings
sta_expect_failure = mkdir -p $(STA_BAD); \
	echo "sta-bad: $(2) on the bad input $(1)"; \
	if $(MAKE) --no-print-directory -f $(STA_MAKEFILE) $(2) STA_BUILD=$(STA_BAD)/$(1) STA_SPEF_DIR=$(STA_SPEF_DIR) $(3) \
	  > $(STA_BAD)/$(1).log 2>&1; \
	then tail -n 20 $(STA_BAD)/$(1).log; echo "sta-bad: FAIL, $(2) passed the bad input $(1)"; exit 1; \
	else grep -a "^sta-" $(STA_BAD)/$(1).log | grep -v ": session \|is up to date\|has the capacitance\|worst paths" \
	  | tail -n 8 | cut -c1-240 | sed 's/^/sta-bad: the bad input $(1) gave: /' || true; echo "sta-bad: PASS, $(2) failed on the bad input $(1)"; fi

# Flat timing with 3 ns more setup uncertainty on clk_core and the clamp of
# fe_gain_hold disabled, which leaves that output untimed
sta-bad-flat:
	@mkdir -p $(STA_BAD) && printf '%s\n' "set_clock_uncertainty -setup 3.25 [get_clocks clk_core]" \
	  "set_disable_timing [get_cells u_iso.u_clamp_fe_gain_hold.u_cell]" > $(STA_BAD)/flat.sdc
	@$(call sta_expect_failure,flat,sta-flat,STA_EXTRA_SDC=$(STA_BAD)/flat.sdc)

# Paths through the used spares with 1 ns more hold uncertainty on every
# clock, which no short path meets
sta-bad-eco-paths:
	@mkdir -p $(STA_BAD) && echo "set_clock_uncertainty -hold 1.0 [all_clocks]" > $(STA_BAD)/eco_paths.sdc
	@$(call sta_expect_failure,eco_paths,sta-eco-paths,STA_EXTRA_SDC=$(STA_BAD)/eco_paths.sdc)

# The race with 1 pF more on the output of the synchronizer's stage 2,
# which puts the response behind the clamped read data
sta-bad-race:
	@mkdir -p $(STA_BAD) && echo "set_load 1.0 [get_nets u_core_reset_hclk.stage2_q]" > $(STA_BAD)/race.sdc
	@$(call sta_expect_failure,race,sta-race,STA_EXTRA_SDC=$(STA_BAD)/race.sdc)

# A mean arrival asked for in a form that the flat run cannot pin to the
# views run's register, which the views run itself reads without complaint
sta-bad-flat-reference:
	@mkdir -p $(STA_BAD) && echo 'set unpinned [at_mean_arrival [get_name [get_clocks clk_core]]]' > $(STA_BAD)/flat_reference.sdc
	@$(call sta_expect_failure,flat_reference,sta-flat,STA_EXTRA_SDC=$(STA_BAD)/flat_reference.sdc)

# Lane accumulators of lane 5 under a two-cycle path
sta-bad-lanes:
	@mkdir -p $(STA_BAD) && echo 'set_multicycle_path 2 -setup -from [get_cells {u_search.g_lane\[5\].u_lane.acc_i_q*}] -to [get_cells {u_search.g_lane\[5\].u_lane.acc_i_q*}]' \
	  > $(STA_BAD)/lane_multicycle.sdc
	@$(call sta_expect_failure,lanes,sta-lanes,STA_EXTRA_SDC=$(STA_BAD)/lane_multicycle.sdc)

# Partition constraints that define no clock
sta-bad-layout:
	@mkdir -p $(STA_BAD)/no_clock/cta_meas && echo "# no clock" > $(STA_BAD)/no_clock/cta_meas/func_on.sdc
	@$(call sta_expect_failure,layout,sta-layout,STA_SDC_DIR=$(STA_BAD)/no_clock STA_LAYOUT_RUNS=cta_meas.func_on.slow)

# A clock path limit of 0.10 ns on the partition's clock, which its tree exceeds
sta-bad-slew:
	@mkdir -p $(STA_BAD) && echo "set_max_transition 0.10 -clock_path [get_clocks clk_core]" > $(STA_BAD)/clock_slew.sdc
	@$(call sta_expect_failure,slew,sta-slew,STA_EXTRA_SDC=$(STA_BAD)/clock_slew.sdc STA_SLEW_LEVELS=cta_meas)

# A clock path limit whose value the scan cannot read
sta-bad-slew-unparsed:
	@mkdir -p $(STA_BAD) && echo 'set_max_transition $$limit -clock_path [get_clocks clk_core]' > $(STA_BAD)/clock_slew_unparsed.sdc
	@$(call sta_expect_failure,slew_unparsed,sta-slew,STA_EXTRA_SDC=$(STA_BAD)/clock_slew_unparsed.sdc STA_SLEW_LEVELS=cta_meas)
