# Power breakdown tables

PYTHON ?= python3
MEAS_RUN ?= build/signoff/cta_meas-13
TOP_RUN ?= build/signoff/cta_top-13
RECORD ?= runs/power-1.3.rst
BAD_DIR ?= build/power-bad
PROBE_DIR ?= build/power

.PHONY: breakdown breakdown-bad probe idle

breakdown:
	$(PYTHON) scripts/power/breakdown.py --level cta_meas --run $(MEAS_RUN) --update $(RECORD)
	$(PYTHON) scripts/power/breakdown.py --level cta_top --run $(TOP_RUN) --update $(RECORD)

# Idle phase from the probe's dump, after make -f scripts/power/power.mk probe
idle:
	$(PYTHON) scripts/power/idle.py --level cta_meas --run $(MEAS_RUN) --vcd $(PROBE_DIR)/probe.vcd --update $(RECORD)
	$(PYTHON) scripts/power/idle.py --level cta_top --run $(TOP_RUN) --vcd $(PROBE_DIR)/probe.vcd --update $(RECORD)

# Run the breakdown on spoilt copies of the partition's run, each of which must fail
breakdown-bad:
	$(PYTHON) scripts/power/bad_inputs.py --run $(MEAS_RUN) --out $(BAD_DIR)

# Workload run in the simulator with the activity probe, for the idle phase
include tools/tools.mk
probe:
	mkdir -p $(PROBE_DIR)
	$(SIM_BENCH_CMD) --seed 1 -f tb/kit.f \
	  $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	  -f tb/cta_tb.f scripts/power/probe.sv --top cta_tb +test=workload +period_ns=8 \
	  +probe_vcd=$(PROBE_DIR)/probe.vcd > $(PROBE_DIR)/probe.log 2>&1 || (tail -20 $(PROBE_DIR)/probe.log; exit 1)
	grep -q 'BENCH PASS' $(PROBE_DIR)/probe.log
