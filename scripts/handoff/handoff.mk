# Hand-off package of the block

ifndef TOOL_THREADS
include tools/tools.mk
endif

HANDOFF_PYTHON ?= python3 -B
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_TARGET ?= handoff
HANDOFF_SIGNOFF ?= signoff
HANDOFF_SIGNOFF_CORES ?= 4
HANDOFF_STA = openroad -exit -no_init -no_splash -threads $(TOOL_THREADS)

# Sign-off runs whose layout and parasitics the package takes
# The full runs of make signoff serve when their inputs are today's
# layouts. Otherwise a run of the parasitics and clocks is made for the
# level, whose clock arrivals the timing models are checked against.
HANDOFF_TOP_CONFIG ?= cta_top
HANDOFF_TOP_BUILD ?= build/cta_top
HANDOFF_RUN_cta_meas ?= build/signoff/cta_meas
HANDOFF_RUN_cta_top ?= build/signoff/$(HANDOFF_TOP_CONFIG)
HANDOFF_OWN_RUNS ?= build/signoff/handoff

# Corners as sign-off names them, and the kit's Liberty of each
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func_on func_off shift
HANDOFF_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
HANDOFF_SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
# The SRAMs' fast view is characterized at -55 C, the nearest to the cells'.
HANDOFF_SRAM_CORNER_slow_1p08V_125C := slow_1p08V_125C
HANDOFF_SRAM_CORNER_typ_1p20V_25C := typ_1p20V_25C
HANDOFF_SRAM_CORNER_fast_1p32V_m40C := fast_1p32V_m55C
HANDOFF_SHORT_slow_1p08V_125C := slow
HANDOFF_SHORT_typ_1p20V_25C := typ
HANDOFF_SHORT_fast_1p32V_m40C := fast
handoff_libs = $(HANDOFF_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(1).lib \
	$(foreach sram,$(HANDOFF_SRAMS),$(HANDOFF_KIT)/sg13g2_sram/lib/$(sram)_$(HANDOFF_SRAM_CORNER_$(1)).lib)
HANDOFF_MEAS_VIEWS ?= build/cta_meas/views
HANDOFF_TOP_VIEWS ?= $(HANDOFF_TOP_BUILD)/views
HANDOFF_TECH_LEF := $(HANDOFF_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef

# Tolerance of the clock tree values against sign-off's arrivals, in ns
# Sign-off reports the rising edge at each register, which is the active
# edge of every flip-flop here. The falling edge runs through the same tree
# up to 0.2 ns earlier at the slow corner, so its values get a wider margin.
HANDOFF_TREE_TOLERANCE ?= 0.05 0.25

# Layouts of both levels
HANDOFF_MEAS_DEF ?= build/cta_meas/final.def
HANDOFF_MEAS_GDS ?= build/cta_meas/final.gds
HANDOFF_TOP_DEF ?= $(HANDOFF_TOP_BUILD)/final.def
HANDOFF_TOP_GDS ?= $(HANDOFF_TOP_BUILD)/final.gds
HANDOFF_UPF ?= flow/upf/cta_top.upf
HANDOFF_MEAS_SDC ?= constraints/cta_meas/func_on.sdc

.PHONY: handoff handoff-runs handoff-sessions handoff-upf-bad handoff-gds-bad handoff-lef-bad handoff-readback \
	handoff-clock-tree-bad

handoff:
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_WORK)
	@$(MAKE) --no-print-directory handoff-runs
	@$(MAKE) --no-print-directory handoff-sessions
	@$(HANDOFF_PYTHON) scripts/handoff/package.py assemble --package $(HANDOFF_DIR) --target $(HANDOFF_TARGET) \
	  --run cta_meas=$$(cat $(HANDOFF_WORK)/run.cta_meas) --run cta_top=$$(cat $(HANDOFF_WORK)/run.cta_top) \
	  --gds cta_meas=$(HANDOFF_MEAS_GDS) --gds cta_top=$(HANDOFF_TOP_GDS) \
	  --def cta_meas=$(HANDOFF_MEAS_DEF) --def cta_top=$(HANDOFF_TOP_DEF) \
	  --upf $(HANDOFF_UPF) --tech-lef $(HANDOFF_TECH_LEF) --corners "$(HANDOFF_CORNERS)" --modes "$(HANDOFF_MODES)" \
	  --flow-lef $(HANDOFF_TOP_VIEWS)/cta_top.lef --flow-gds $(HANDOFF_TOP_VIEWS)/cta_top.gds \
	  --meas-views $(HANDOFF_MEAS_VIEWS) --tree-tolerance "$(HANDOFF_TREE_TOLERANCE)"

# Find or make the sign-off run of each level
handoff-runs:
	@for level in cta_meas cta_top; do \
	  case $$level in cta_meas) run=$(HANDOFF_RUN_cta_meas) ;; *) run=$(HANDOFF_RUN_cta_top) ;; esac; \
	  case $$level in cta_meas) layout=$(HANDOFF_MEAS_DEF) ;; *) layout=$(HANDOFF_TOP_DEF) ;; esac; \
	  if ! $(HANDOFF_PYTHON) scripts/handoff/package.py run --level $$level --run $$run --def $$layout; then \
	    run=$(HANDOFF_OWN_RUNS)-$$level; \
	    echo "handoff: sign-off parasitics and clocks of $$level into $$run"; \
	    case $$level in cta_meas) config=cta_meas ;; *) config=$(HANDOFF_TOP_CONFIG) ;; esac; \
	    $(HANDOFF_SIGNOFF) run signoff/$$config.toml -j $(HANDOFF_SIGNOFF_CORES) --only parasitics,clocks --out $$run \
	      > $(HANDOFF_WORK)/signoff.$$level.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/signoff.$$level.log; exit 1; }; \
	    $(HANDOFF_PYTHON) scripts/handoff/package.py run --level $$level --run $$run --def $$layout || exit 1; \
	  fi; \
	  echo $$run > $(HANDOFF_WORK)/run.$$level; \
	done

# Run one session and stop on its failure
# $(1): log name, $(2): script, $(3): settings, $(4): log folder
handoff_session = log=$(or $(4),$(HANDOFF_WORK))/$(1).log; \
	if ! env $(3) $(HANDOFF_STA) scripts/handoff/$(2).tcl > $$log 2>&1; then \
	  grep -a "^handoff: \|Error" $$log | tail -n 5; echo "handoff: FAIL session $(1), log $$log"; exit 1; \
	fi; \
	grep -a "^handoff: " $$log | grep -v "^handoff: loaded\|^handoff: read " || true

# Settings of the top at one corner, from the sign-off runs
handoff_block = HANDOFF_LIBS="$(call handoff_libs,$(1))" \
	HANDOFF_MEAS_LIB=$(HANDOFF_MEAS_VIEWS)/cta_meas_$(HANDOFF_SHORT_$(1)).lib \
	HANDOFF_TOP_ODB=$$(cat $(HANDOFF_WORK)/run.cta_top)/layout/final.odb \
	HANDOFF_TOP_SPEF=$$(cat $(HANDOFF_WORK)/run.cta_top)/parasitics/$(1).spef \
	HANDOFF_MEAS_SPEF=$$(cat $(HANDOFF_WORK)/run.cta_meas)/parasitics/$(1).spef

# Constraints of every mode and corner, each read back against its source,
# then the timing model of every corner and the abstract
handoff-sessions:
	@mkdir -p $(HANDOFF_DIR)/sdc $(HANDOFF_DIR)/lib $(HANDOFF_DIR)/lef
	@$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),\
	  $(call handoff_session,sdc.$(mode).$(corner),constraints,$(call handoff_block,$(corner)) \
	    HANDOFF_MODE=$(mode) HANDOFF_CORNER=$(corner) HANDOFF_SOURCE_SDC=constraints/cta_top/$(mode).sdc \
	    HANDOFF_SDC=$(HANDOFF_DIR)/sdc/cta_top_$(mode)_$(HANDOFF_SHORT_$(corner)).sdc); \
	  $(call handoff_session,ports.source.$(mode).$(corner),ports,$(call handoff_block,$(corner)) HANDOFF_VIEW=block \
	    HANDOFF_CONSTRAINTS=constraints/cta_top/$(mode).sdc HANDOFF_PORTS=$(HANDOFF_WORK)/ports.source.$(mode).$(corner).tsv); \
	  $(call handoff_session,ports.package.$(mode).$(corner),ports,$(call handoff_block,$(corner)) HANDOFF_VIEW=block \
	    HANDOFF_CONSTRAINTS=$(HANDOFF_DIR)/sdc/cta_top_$(mode)_$(HANDOFF_SHORT_$(corner)).sdc \
	    HANDOFF_PORTS=$(HANDOFF_WORK)/ports.package.$(mode).$(corner).tsv); \
	  $(HANDOFF_PYTHON) scripts/handoff/compare_ports.py --tolerance 0.0005 \
	    --label "constraints $(mode) $(corner)" $(HANDOFF_WORK)/ports.source.$(mode).$(corner).tsv \
	    $(HANDOFF_WORK)/ports.package.$(mode).$(corner).tsv || exit 1;))
	@$(foreach corner,$(HANDOFF_CORNERS),\
	  grep -v "^set_driving_cell" $(HANDOFF_MEAS_SDC) > $(HANDOFF_WORK)/partition.$(corner).sdc; \
	  $(call handoff_session,partition.$(corner),partition,HANDOFF_LIBS="$(call handoff_libs,$(corner))" \
	    HANDOFF_CORNER=$(corner) HANDOFF_MEAS_ODB=$$(cat $(HANDOFF_WORK)/run.cta_meas)/layout/final.odb \
	    HANDOFF_MEAS_SPEF=$$(cat $(HANDOFF_WORK)/run.cta_meas)/parasitics/$(corner).spef \
	    HANDOFF_CONSTRAINTS=$(HANDOFF_WORK)/partition.$(corner).sdc HANDOFF_PARTITION_ARRIVALS=$(HANDOFF_WORK)/partition.$(corner).tsv); \
	  grep -v "^set_driving_cell" $(HANDOFF_DIR)/sdc/cta_top_func_on_$(HANDOFF_SHORT_$(corner)).sdc \
	    > $(HANDOFF_WORK)/model.$(corner).sdc; \
	  grep "^set_driving_cell" $(HANDOFF_DIR)/sdc/cta_top_func_on_$(HANDOFF_SHORT_$(corner)).sdc \
	    > $(HANDOFF_WORK)/drivers.$(corner).sdc; \
	  $(call handoff_session,model.$(corner),model,$(call handoff_block,$(corner)) HANDOFF_CORNER=$(corner) \
	    HANDOFF_CONSTRAINTS=$(HANDOFF_WORK)/model.$(corner).sdc HANDOFF_ESTIMATES=$(HANDOFF_WORK)/estimates.$(corner).txt \
	    HANDOFF_LIB=$(HANDOFF_WORK)/cta_top_$(HANDOFF_SHORT_$(corner)).timer.lib \
	    HANDOFF_DRIVERS=$(HANDOFF_WORK)/drivers.$(corner).sdc HANDOFF_ARRIVALS=$(HANDOFF_WORK)/arrivals.$(corner).tsv \
	    $(if $(filter slow%,$(corner)),HANDOFF_LEF=$(HANDOFF_WORK)/cta_top.lef)); \
	  $(HANDOFF_PYTHON) scripts/handoff/clock_tree.py --liberty $(HANDOFF_WORK)/cta_top_$(HANDOFF_SHORT_$(corner)).timer.lib \
	    --arrivals $(HANDOFF_WORK)/arrivals.$(corner).tsv \
	    --partition-liberty $(HANDOFF_MEAS_VIEWS)/cta_meas_$(HANDOFF_SHORT_$(corner)).lib \
	    --partition-arrivals $(HANDOFF_WORK)/partition.$(corner).tsv \
	    --partition-output $(HANDOFF_WORK)/cta_meas_$(HANDOFF_SHORT_$(corner)).lib \
	    --output $(HANDOFF_WORK)/cta_top_$(HANDOFF_SHORT_$(corner)).lib > $(HANDOFF_WORK)/clock_tree.$(corner).log \
	    || { cat $(HANDOFF_WORK)/clock_tree.$(corner).log; exit 1; }; \
	  grep " -> " $(HANDOFF_WORK)/clock_tree.$(corner).log | grep -vc "cta_meas" | sed 's/^/handoff: clock tree values replaced at $(corner): /'; \
	  grep -c "cta_meas clk_core" $(HANDOFF_WORK)/clock_tree.$(corner).log | sed 's/^/handoff: partition view values rewritten at $(corner): /';)

# Isolation check on a copy of the UPF with the fail bits clamped to 0 and
# one with the scan outputs left out, against the package's netlists: both
# must fail
handoff-upf-bad:
	@mkdir -p $(HANDOFF_WORK)/bad
	@sed 's/-clamp_value 1/-clamp_value 0/' $(HANDOFF_UPF) > $(HANDOFF_WORK)/bad/clamp_value.upf
	@sed 's# u_meas/scan_out##' $(HANDOFF_UPF) > $(HANDOFF_WORK)/bad/scan_out.upf
	@for case in clamp_value scan_out; do \
	  echo "handoff-upf-bad: the isolation check on the bad input $$case"; \
	  if $(HANDOFF_PYTHON) scripts/handoff/check_upf.py --upf $(HANDOFF_WORK)/bad/$$case.upf \
	      --top-netlist $(HANDOFF_DIR)/netlist/cta_top.v --meas-netlist $(HANDOFF_DIR)/netlist/cta_meas.v \
	      --liberty $(HANDOFF_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib > $(HANDOFF_WORK)/bad/$$case.log 2>&1; then \
	    cat $(HANDOFF_WORK)/bad/$$case.log; echo "handoff-upf-bad: FAIL, the check passed the bad input $$case"; exit 1; \
	  fi; \
	  grep "FAIL" $(HANDOFF_WORK)/bad/$$case.log | head -n 3 | sed "s/^/handoff-upf-bad: the bad input $$case gave: /"; \
	  echo "handoff-upf-bad: PASS, the check failed on the bad input $$case"; \
	done

# Repeat check on copies of the package's partition GDS whose top cell holds
# one wire, one label or one instance twice: each must fail on exactly that
# one repeat
handoff-gds-bad:
	@mkdir -p $(HANDOFF_WORK)/bad
	@$(HANDOFF_PYTHON) scripts/handoff/repeat_gds.py $(HANDOFF_DIR)/gds/cta_meas.gds $(HANDOFF_WORK)/bad
	@for case in shape label instance; do \
	  echo "handoff-gds-bad: the repeat check on the bad input $$case"; \
	  log=$(HANDOFF_WORK)/bad/repeats.$$case.log; \
	  if $(HANDOFF_PYTHON) scripts/handoff/check_repeats.py $(HANDOFF_WORK)/bad/cta_meas_$$case.gds > $$log 2>&1; then \
	    cat $$log; echo "handoff-gds-bad: FAIL, the check passed the bad input $$case"; exit 1; \
	  fi; \
	  grep "FAIL cta_meas_" $$log | sed "s/^/handoff-gds-bad: the bad input $$case gave: /"; \
	  if ! grep -Eq "FAIL cta_meas_$$case.gds: 1 of [0-9]+ cells hold repeats \((shapes 1, instances 0|shapes 0, instances 1)\)" $$log; then \
	    cat $$log; echo "handoff-gds-bad: FAIL, the check did not find exactly the one repeat of $$case"; exit 1; \
	  fi; \
	  echo "handoff-gds-bad: PASS, the check failed on the bad input $$case"; \
	done

# Antenna check on a copy of the package's abstract without antenna
# statements and one with a single gate area changed: both must fail, the
# first on every signal pin and the second on exactly one
handoff-lef-bad:
	@mkdir -p $(HANDOFF_WORK)/bad
	@sed '/^ *ANTENNA/d' $(HANDOFF_DIR)/lef/cta_top.lef > $(HANDOFF_WORK)/bad/cta_top_stripped.lef
	@sed '0,/ANTENNAGATEAREA [0-9.]*/s//ANTENNAGATEAREA 0.001000/' $(HANDOFF_DIR)/lef/cta_top.lef \
	  > $(HANDOFF_WORK)/bad/cta_top_figure.lef
	@for case in stripped figure; do \
	  echo "handoff-lef-bad: the antenna check on the bad input $$case"; \
	  log=$(HANDOFF_WORK)/bad/antennas.$$case.log; \
	  if $(HANDOFF_PYTHON) scripts/handoff/check_antennas.py --lef $(HANDOFF_WORK)/bad/cta_top_$$case.lef \
	      --reference $(HANDOFF_TOP_VIEWS)/cta_top.lef --netlist $(HANDOFF_DIR)/netlist/cta_top.v > $$log 2>&1; then \
	    cat $$log; echo "handoff-lef-bad: FAIL, the check passed the bad input $$case"; exit 1; \
	  fi; \
	  grep "FAIL" $$log | sed "s/^/handoff-lef-bad: the bad input $$case gave: /"; \
	  case $$case in stripped) expected='FAIL ([0-9]+) of \1 signal pins' ;; *) expected='FAIL 1 of [0-9]+ signal pins' ;; esac; \
	  if ! grep -Eq "$$expected" $$log; then \
	    cat $$log; echo "handoff-lef-bad: FAIL, the check did not fail on the pins of $$case"; exit 1; \
	  fi; \
	  echo "handoff-lef-bad: PASS, the check failed on the bad input $$case"; \
	done

# Clock tree check on models whose values are the timer's own: by default
# the package's models before their values were replaced. HANDOFF_BAD_LIBS
# names another folder of models (cta_top_CORNER.lib), such as that of an
# earlier package, with its sign-off runs and partition views.
# A second case runs the check on the package's own models against a copy
# of sign-off's top run in which the registers that the session reaches on
# the clock's falling edge arrive later: it must fail on the negative-unate
# values at every corner and on no positive-unate value, which shows that
# each value is held to the registers of its own sense.
HANDOFF_BAD_LIBS ?=
HANDOFF_BAD_TOP_RUN ?= $(shell cat $(HANDOFF_WORK)/run.cta_top 2>/dev/null)
HANDOFF_BAD_MEAS_RUN ?= $(shell cat $(HANDOFF_WORK)/run.cta_meas 2>/dev/null)
HANDOFF_BAD_MEAS_VIEWS ?= $(HANDOFF_MEAS_VIEWS)
HANDOFF_BAD_ARRIVALS ?= $(HANDOFF_WORK)
# Shift of the falling-edge registers' sign-off arrivals in the second case
HANDOFF_BAD_SHIFT ?= 0.5
handoff_bad_lib = $(if $(HANDOFF_BAD_LIBS),$(HANDOFF_BAD_LIBS)/cta_top_$(1).lib,$(HANDOFF_WORK)/cta_top_$(1).timer.lib)

handoff-clock-tree-bad:
	@mkdir -p $(HANDOFF_WORK)/bad
	@echo "handoff-clock-tree-bad: the clock tree check on $(call handoff_bad_lib,CORNER)"
	@log=$(HANDOFF_WORK)/bad/clock_tree.log; \
	if $(HANDOFF_PYTHON) scripts/handoff/check_clock_tree.py \
	    $(foreach short,slow typ fast,--top-liberty $(short)=$(call handoff_bad_lib,$(short)) \
	      --meas-liberty $(short)=$(HANDOFF_BAD_MEAS_VIEWS)/cta_meas_$(short).lib) \
	    $(foreach corner,$(HANDOFF_CORNERS),--top-arrivals $(HANDOFF_SHORT_$(corner))=$(HANDOFF_BAD_ARRIVALS)/arrivals.$(corner).tsv) \
	    --top-run "$(HANDOFF_BAD_TOP_RUN)" --meas-run "$(HANDOFF_BAD_MEAS_RUN)" \
	    --tolerance-rise $(word 1,$(HANDOFF_TREE_TOLERANCE)) --tolerance-fall $(word 2,$(HANDOFF_TREE_TOLERANCE)) \
	    > $$log 2>&1; then \
	  cat $$log; echo "handoff-clock-tree-bad: FAIL, the check passed the timer's clock tree values"; exit 1; \
	fi; \
	grep "^FAIL" $$log | sed "s/^/handoff-clock-tree-bad: the bad input gave: /"; \
	if ! grep -q "^FAIL cta_top [a-z]* clk_core min_clock_tree_path" $$log; then \
	  cat $$log; echo "handoff-clock-tree-bad: FAIL, the check did not fail on the min value of clk_core"; exit 1; \
	fi; \
	echo "handoff-clock-tree-bad: PASS, the check failed on the timer's clock tree values"
	@echo "handoff-clock-tree-bad: the clock tree check on the package's models against a copy of sign-off's top run" \
	  "whose registers on the falling clock edge arrive $(HANDOFF_BAD_SHIFT) ns later"
	@run=$(HANDOFF_WORK)/bad/late-run; log=$(HANDOFF_WORK)/bad/clock_tree_late.log; rm -rf $$run; \
	for corner in $(HANDOFF_CORNERS); do \
	  mkdir -p $$run/timing/func_on/$$corner; \
	  awk -F '\t' -v OFS='\t' -v shift=$(HANDOFF_BAD_SHIFT) \
	    'FILENAME == ARGV[1] { name = $$3; gsub(/\\/, "", name); if ($$4 == "rise" && $$5 == "fall") late[name] = 1; next } \
	     $$1 == "sink" && ($$3 in late) { $$4 = sprintf("%.6f", $$4 + shift); moved++ } { print } \
	     END { if (!moved) exit 1 }' \
	    $(HANDOFF_BAD_ARRIVALS)/arrivals.$$corner.tsv $(HANDOFF_BAD_TOP_RUN)/timing/func_on/$$corner/sta.tsv \
	    > $$run/timing/func_on/$$corner/sta.tsv \
	    || { echo "handoff-clock-tree-bad: FAIL, no sign-off arrival on the falling edge at $$corner"; exit 1; }; \
	done; \
	if $(HANDOFF_PYTHON) scripts/handoff/check_clock_tree.py \
	    $(foreach short,slow typ fast,--top-liberty $(short)=$(HANDOFF_DIR)/lib/cta_top_$(short).lib \
	      --meas-liberty $(short)=$(HANDOFF_WORK)/cta_meas_$(short).lib) \
	    $(foreach corner,$(HANDOFF_CORNERS),--top-arrivals $(HANDOFF_SHORT_$(corner))=$(HANDOFF_BAD_ARRIVALS)/arrivals.$(corner).tsv) \
	    --top-run $$run --meas-run "$(HANDOFF_BAD_MEAS_RUN)" \
	    --tolerance-rise $(word 1,$(HANDOFF_TREE_TOLERANCE)) --tolerance-fall $(word 2,$(HANDOFF_TREE_TOLERANCE)) \
	    > $$log 2>&1; then \
	  cat $$log; echo "handoff-clock-tree-bad: FAIL, the check passed the moved arrivals"; exit 1; \
	fi; \
	grep "^FAIL" $$log | sed "s/^/handoff-clock-tree-bad: the bad input gave: /"; \
	for short in slow typ fast; do \
	  for kind in min max; do \
	    if ! grep -q "^FAIL cta_top $$short [a-z_]* $${kind}_clock_tree_path negative_unate rise " $$log; then \
	      cat $$log; echo "handoff-clock-tree-bad: FAIL, the check did not fail on the $$kind negative-unate value at $$short"; \
	      exit 1; \
	    fi; \
	  done; \
	done; \
	if grep "^FAIL cta_\|^ok" $$log | grep -q "^FAIL.* positive_unate "; then \
	  cat $$log; echo "handoff-clock-tree-bad: FAIL, the check failed on a positive-unate value, which the move leaves alone"; \
	  exit 1; \
	fi; \
	echo "handoff-clock-tree-bad: PASS, the check failed on the negative-unate values of the moved registers alone"

# Comparison with an earlier package
# The reference is a package folder or a digest of one. The committed
# digest of release 1.3 serves a clean checkout. Outline, pins and UPF must
# be equal, and moves of the port delays are printed.
HANDOFF_REFERENCE ?= scripts/handoff/reference/release-1.3.json
HANDOFF_DIGEST ?= $(HANDOFF_WORK)/digest.json
HANDOFF_COMPARE_LOG ?= build/handoff-compare.log

.PHONY: handoff-compare handoff-digest handoff-compare-bad

handoff-compare:
	@test -s $(HANDOFF_DIR)/manifest.txt || { echo "handoff-compare: FAIL no package in $(HANDOFF_DIR)"; exit 1; }
	@$(HANDOFF_PYTHON) scripts/handoff/compare_package.py compare $(HANDOFF_DIR) --reference $(HANDOFF_REFERENCE) \
	  > $(HANDOFF_COMPARE_LOG); status=$$?; cat $(HANDOFF_COMPARE_LOG); exit $$status

handoff-digest:
	@$(HANDOFF_PYTHON) scripts/handoff/compare_package.py digest $(HANDOFF_DIR) --output $(HANDOFF_DIGEST)

# Comparison of the package with copies of itself in which one signal pin
# is moved by one track along its edge, or one clamp value of the UPF is
# changed: each must fail on exactly that difference
HANDOFF_BAD_PIN ?= clk_core

handoff-compare-bad:
	@test -s $(HANDOFF_DIR)/manifest.txt || { echo "handoff-compare-bad: FAIL no package in $(HANDOFF_DIR)"; exit 1; }
	@for case in pin upf; do \
	  copy=$(HANDOFF_WORK)/bad/compare-$$case; \
	  rm -rf $$copy && mkdir -p $$copy/lef $$copy/upf && cp -r $(HANDOFF_DIR)/sdc $(HANDOFF_DIR)/manifest.txt $$copy/; \
	  cp $(HANDOFF_DIR)/lef/cta_top.lef $$copy/lef/ && cp $(HANDOFF_DIR)/upf/cta_top.upf $$copy/upf/; \
	done
	@awk -v pin=$(HANDOFF_BAD_PIN) '$$1 == "PIN" { inside = ($$2 == pin) } \
	  inside && $$1 == "RECT" && !moved { $$3 += 0.42; $$5 += 0.42; moved = 1; $$0 = "        " $$0 } { print }' \
	  $(HANDOFF_DIR)/lef/cta_top.lef > $(HANDOFF_WORK)/bad/compare-pin/lef/cta_top.lef
	@sed '0,/-clamp_value 1/s//-clamp_value 0/' $(HANDOFF_DIR)/upf/cta_top.upf > $(HANDOFF_WORK)/bad/compare-upf/upf/cta_top.upf
	@for case in pin upf; do \
	  echo "handoff-compare-bad: the comparison on the bad input $$case"; \
	  log=$(HANDOFF_WORK)/bad/compare.$$case.log; \
	  if $(HANDOFF_PYTHON) scripts/handoff/compare_package.py compare $(HANDOFF_WORK)/bad/compare-$$case \
	      --reference $(HANDOFF_DIR) > $$log 2>&1; then \
	    cat $$log; echo "handoff-compare-bad: FAIL, the comparison passed the bad input $$case"; exit 1; \
	  fi; \
	  grep "^DIFF\|^FAIL" $$log | sed "s/^/handoff-compare-bad: the bad input $$case gave: /"; \
	  case $$case in pin) expected='^DIFF pin $(HANDOFF_BAD_PIN): .* added$$' ;; *) expected='^DIFF UPF +.*-clamp_value 0' ;; esac; \
	  if ! grep -q "$$expected" $$log || grep "^DIFF" $$log | grep -qv "^DIFF pin $(HANDOFF_BAD_PIN):\|^DIFF UPF"; then \
	    cat $$log; echo "handoff-compare-bad: FAIL, the comparison did not find exactly the change of $$case"; exit 1; \
	  fi; \
	  echo "handoff-compare-bad: PASS, the comparison failed on the bad input $$case"; \
	done

# Read-back of the package as the chip reads it
# The abstract is placed in a wrapper in a fresh session, and the port
# slacks of the wrapper (the timing models), of the flat netlist with its
# parasitics and of the top with the partition's view (as sign-off times
# it) are compared, each with the package's func_on constraints.
READBACK_DIR ?= build/readback
READBACK_SITE ?= CoreSite
READBACK_KIT_LEFS := $(HANDOFF_TECH_LEF) $(HANDOFF_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
READBACK_FLAT_LEFS := $(READBACK_KIT_LEFS) $(foreach sram,$(HANDOFF_SRAMS),$(HANDOFF_KIT)/sg13g2_sram/lef/$(sram).lef)

handoff-readback:
	@rm -rf $(READBACK_DIR) && mkdir -p $(READBACK_DIR)/flat $(READBACK_DIR)/wrapper $(READBACK_DIR)/signoff
	@test -s $(HANDOFF_DIR)/manifest.txt || { echo "readback: FAIL no package in $(HANDOFF_DIR)"; exit 1; }
	@cd $(HANDOFF_DIR) && sha256sum --quiet -c SHA256SUMS || { echo "readback: FAIL the package differs from its manifest"; exit 1; }
	@echo "readback: the package's files match its manifest"
	@$(HANDOFF_PYTHON) scripts/handoff/wrapper.py $(HANDOFF_DIR)/netlist/cta_top.v $(READBACK_DIR)/wrapper.v
	@$(call handoff_session,abstract,readback,HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_KIT_LEFS="$(READBACK_KIT_LEFS)" \
	  HANDOFF_LIBS="$(call handoff_libs,slow_1p08V_125C)" HANDOFF_WRAPPER=$(READBACK_DIR)/wrapper.v \
	  HANDOFF_SITE=$(READBACK_SITE),$(READBACK_DIR))
	@$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_session,wrapper.$(corner),ports,HANDOFF_VIEW=wrapper HANDOFF_LIBS="$(call handoff_libs,$(corner))" \
	    HANDOFF_MODEL_LIB=$(HANDOFF_DIR)/lib/cta_top_$(HANDOFF_SHORT_$(corner)).lib \
	    HANDOFF_WRAPPER=$(READBACK_DIR)/wrapper.v HANDOFF_WRAPPER_TOP=cta_wrapper \
	    HANDOFF_LEFS="$(READBACK_KIT_LEFS) $(HANDOFF_DIR)/lef/cta_top.lef" \
	    HANDOFF_CONSTRAINTS=$(HANDOFF_DIR)/sdc/cta_top_func_on_$(HANDOFF_SHORT_$(corner)).sdc \
	    HANDOFF_PORTS=$(READBACK_DIR)/wrapper/ports.$(corner).tsv,$(READBACK_DIR)); \
	  $(call handoff_session,flat.$(corner),ports,HANDOFF_VIEW=flat HANDOFF_LIBS="$(call handoff_libs,$(corner))" \
	    HANDOFF_NETLISTS=$(HANDOFF_DIR)/netlist/cta_top_flat.v HANDOFF_LEFS="$(READBACK_FLAT_LEFS)" \
	    HANDOFF_TOP_SPEF=$(HANDOFF_DIR)/spef/cta_top_$(HANDOFF_SHORT_$(corner)).spef \
	    HANDOFF_MEAS_SPEF=$(HANDOFF_DIR)/spef/cta_meas_$(HANDOFF_SHORT_$(corner)).spef \
	    HANDOFF_CONSTRAINTS=$(HANDOFF_DIR)/sdc/cta_top_func_on_$(HANDOFF_SHORT_$(corner)).sdc \
	    HANDOFF_PORTS=$(READBACK_DIR)/flat/ports.$(corner).tsv,$(READBACK_DIR)); \
	  cp $(HANDOFF_WORK)/ports.package.func_on.$(corner).tsv $(READBACK_DIR)/signoff/ports.$(corner).tsv;)
	@$(HANDOFF_PYTHON) scripts/handoff/readback.py --lef $(HANDOFF_DIR)/lef/cta_top.lef --def $(HANDOFF_TOP_DEF) \
	  --views flat=$(READBACK_DIR)/flat wrapper=$(READBACK_DIR)/wrapper signoff=$(READBACK_DIR)/signoff \
	  --corners $(HANDOFF_CORNERS) --against flat --output $(READBACK_DIR)/summary.txt

# Tables of the integration notes that follow the final layout
# After a metal-only change, HANDOFF_SPARES_USED names the change's list of
# used spares as LEVEL=TSV, and HANDOFF_CHAINS its chain list.
INTEGRATION_TABLES ?= doc/integration_layout.rst
HANDOFF_CHAINS ?= build/cta_meas/reports/scan_chains.txt $(HANDOFF_TOP_BUILD)/reports/scan_chains.txt
HANDOFF_SPARES_USED ?=
INTEGRATION_RUN = $(HANDOFF_PYTHON) scripts/handoff/integration_tables.py --top-def $(HANDOFF_TOP_DEF) \
	--meas-def $(HANDOFF_MEAS_DEF) --config signoff/$(HANDOFF_TOP_CONFIG).toml --run $(HANDOFF_RUN_cta_top) \
	--meas-run $(HANDOFF_RUN_cta_meas) --gds $(HANDOFF_TOP_GDS) --output $(INTEGRATION_TABLES) \
	--chains $(HANDOFF_CHAINS) $(if $(HANDOFF_SPARES_USED),--spares-used $(HANDOFF_SPARES_USED))

.PHONY: integration-tables integration-tables-check

integration-tables:
	@$(INTEGRATION_RUN)

integration-tables-check:
	@$(INTEGRATION_RUN) --check
