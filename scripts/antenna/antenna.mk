# Strict antenna check of the routed GDS

ANTENNA_PYTHON ?= python3 -B
ANTENNA_BUILD ?= build/antenna
ANTENNA_THREADS ?= 1
ANTENNA_TIMEOUT ?= 10800
ANTENNA_BAR ?= 200
ANTENNA_EXTRA ?=
ANTENNA_KIT := $(PDK_ROOT)/ihp-sg13g2
ANTENNA_KIT_DECK := $(ANTENNA_KIT)/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_CELL_GDS := $(ANTENNA_KIT)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
ANTENNA_LEFS := $(ANTENNA_KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,\
	$(ANTENNA_KIT)/libs.ref/sg13g2_sram/lef/$(macro).lef)

# Final layouts of both levels
ANTENNA_TOP_GDS ?= build/cta_top/final.gds
ANTENNA_TOP_DEF ?= build/cta_top/final.def
ANTENNA_MEAS_GDS ?= build/cta_meas/final.gds
ANTENNA_MEAS_DEF ?= build/cta_meas/final.def

ANTENNA_RUN = $(ANTENNA_PYTHON) scripts/antenna/antenna.py --kit-deck $(ANTENNA_KIT_DECK) \
	--cell-gds $(ANTENNA_CELL_GDS) --lef $(ANTENNA_LEFS) --bar $(ANTENNA_BAR) \
	--threads $(ANTENNA_THREADS) --timeout $(ANTENNA_TIMEOUT) $(ANTENNA_EXTRA)
ANTENNA_TOP_ARGS = --gds $(ANTENNA_TOP_GDS) --top cta_top --def $(ANTENNA_TOP_DEF) \
	--partition-def $(ANTENNA_MEAS_DEF)
ANTENNA_MEAS_ARGS = --gds $(ANTENNA_MEAS_GDS) --top cta_meas --def $(ANTENNA_MEAS_DEF)

.PHONY: antenna-strict antenna-strict-top antenna-strict-meas antenna-strict-bad antenna-kit-top \
	antenna-kit-bad antenna-strict-top-nodiodes antenna-strict-top-margin antenna-strict-top-ports \
	antenna-strict-top-inputs

antenna-strict: antenna-strict-meas antenna-strict-top

# Run one check and keep its output
# $(1): target, $(2): arguments
antenna_check = mkdir -p $(ANTENNA_BUILD) && set -o pipefail && \
	$(ANTENNA_RUN) --out $(ANTENNA_BUILD)/$(1) $(2) 2>&1 | tee $(ANTENNA_BUILD)/$(1).txt

antenna-strict-top:
	@$(call antenna_check,$@,$(ANTENNA_TOP_ARGS))

antenna-strict-meas:
	@$(call antenna_check,$@,$(ANTENNA_MEAS_ARGS))

# Same deck on a copy of the partition with a 400 um Metal2 wire on one
# gate, whose driver joins it only through Metal3: it must fail (exit code 1)
# and name that gate. A check that cannot run exits with 2, which fails this
# target too.
antenna-strict-bad:
	@mkdir -p $(ANTENNA_BUILD); status=0; \
	$(ANTENNA_RUN) --out $(ANTENNA_BUILD)/$@ $(ANTENNA_MEAS_ARGS) --bad 2>&1 | tee $(ANTENNA_BUILD)/$@.txt | sed 's/^/$@, on its bad input: /' \
	  || status=$$?; \
	if [ $$status -eq 1 ] && grep -q "the gate under the bad wire is reported" $(ANTENNA_BUILD)/$@.txt; then \
	  echo "$@: PASS the check failed on its bad input, as it must"; \
	else \
	  echo "$@: FAIL the check gave exit code $$status on its bad input"; exit 1; \
	fi

# Kit's own deck on the top and on the bad copy, for comparison only
antenna-kit-top:
	@$(call antenna_check,$@,$(ANTENNA_TOP_ARGS) --deck kit)

antenna-kit-bad:
	@$(call antenna_check,$@,$(ANTENNA_MEAS_ARGS) --deck kit --bad)

# Top with every ratio from 75% of the limit marked, to show the margin
antenna-strict-top-margin:
	@$(call antenna_check,$@,$(ANTENNA_TOP_ARGS) --report-from 0.75)

# Top without the diodes that the flow puts at the partition's pins, to
# show which nets they protect
antenna-strict-top-nodiodes:
	@$(call antenna_check,$@,$(ANTENNA_TOP_ARGS) --remove-diodes partition_diode_)

# Top with a chip's wire on every input pin, 2 mm of the pin's own metal
# run outward from the pin, to show what the ports' diodes allow
ANTENNA_PORT_PINS ?= all
ANTENNA_PORT_LENGTH ?= 2000
antenna-strict-top-ports:
	@$(call antenna_check,$@,$(ANTENNA_TOP_ARGS) --plant $(foreach pin,$(ANTENNA_PORT_PINS),'$(pin)') \
	  --plant-length $(ANTENNA_PORT_LENGTH))

# Top as laid out, with the ratio at the gates of every input port
antenna-strict-top-inputs:
	@$(call antenna_check,$@,$(ANTENNA_TOP_ARGS) --input-ports)
