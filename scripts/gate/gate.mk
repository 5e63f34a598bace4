# Gate-level and four-state checks beyond sign-off

ifndef SIM_EXE
include tools/tools.mk
endif

GATE_PYTHON ?= python3
GATE_BUILD ?= build/gate
GATE_TIMEOUT ?= 1800
GATE_SEED ?= 1
GATE_MEAS_NETLIST ?= build/cta_meas/final.v
GATE_MEAS_CHAINS ?= build/cta_meas/reports/scan_chains.txt
GATE_TOP_NETLIST ?= build/cta_top/final.v
GATE_TOP_CHAINS ?= build/cta_top/reports/scan_chains.txt
GATE_DESIGN ?= design.json
GATE_EDGES ?= rising
GATE_TAG ?=
GATE_RUN = SIM_CMD='$(SIM_CMD)' $(GATE_PYTHON) scripts/gate/gate.py --build $(GATE_BUILD) \
	--timeout $(GATE_TIMEOUT) --seed $(GATE_SEED) \
	--meas-netlist $(GATE_MEAS_NETLIST) --meas-chains $(GATE_MEAS_CHAINS) \
	--top-netlist $(GATE_TOP_NETLIST) --top-chains $(GATE_TOP_CHAINS) \
	--design $(GATE_DESIGN) --edges $(GATE_EDGES) $(if $(GATE_TAG),--tag $(GATE_TAG))

# Release 1.2, the metal-only ECO of the top with CTRL.PPS_FALLING
GATE_ECO_BUILD ?= build/gate-eco
GATE_ECO_TOP_NETLIST ?= build/cta_top_pps_edge/final.v
GATE_ECO_TOP_CHAINS ?= build/cta_top_pps_edge/scan_chains.txt
GATE_ECO_DESIGN ?= build/cta_top_pps_edge/src/design.json

GATE_CHECKS := gate-scan-meas gate-scan-top gate-resets gate-power gate-mbist gate-gnss-rtl gate-gnss-netlist
GATE_BAD := gate-scan-bad gate-resets-bad gate-power-bad gate-mbist-bad gate-gnss-bad

GATE_ECO_CHECKS := gate-eco-scan-top gate-eco-resets gate-eco-power gate-eco-mbist gate-eco-gnss-rtl \
	gate-eco-gnss-netlist
GATE_ECO_BAD := gate-eco-scan-bad gate-eco-mux-bad gate-eco-resets-bad gate-eco-gnss-bad \
	gate-eco-gnss-unwritten-bad gate-eco-gnss-edge-bad gate-eco-gnss-reset-bad

.PHONY: gate gate-bad gate-scan gate-eco gate-eco-bad $(GATE_CHECKS) $(GATE_BAD) $(GATE_ECO_CHECKS) $(GATE_ECO_BAD)
.NOTPARALLEL: gate gate-bad gate-eco gate-eco-bad

gate: $(GATE_CHECKS)

gate-bad: $(GATE_BAD)

gate-scan: gate-scan-meas gate-scan-top

# Run one check and keep its output
# $(1): target, $(2): arguments
gate_check = mkdir -p $(GATE_BUILD) && set -o pipefail && $(GATE_RUN) $(2) 2>&1 | tee $(GATE_BUILD)/$(1).txt

# Run a check on its bad input, which must fail
gate_bad = mkdir -p $(GATE_BUILD) && set -o pipefail && \
	if $(GATE_RUN) --bad $(2) 2>&1 | tee $(GATE_BUILD)/$(1).txt; then \
	  echo "$(1): FAIL the check passed on its bad input"; exit 1; \
	else \
	  echo "$(1): PASS the check failed on its bad input, as it must"; \
	fi

# Shift through every chain of the partition, then of the top with the partition inside
gate-scan-meas:
	@$(call gate_check,$@,scan --level cta_meas)

gate-scan-top:
	@$(call gate_check,$@,scan --level cta_top)

# No control output unknown after resets at their minimum lengths, on the RTL
gate-resets:
	@$(call gate_check,$@,resets)

# Domain off, on, off, on, off on the final netlists
gate-power:
	@$(call gate_check,$@,power)

# MBIST from the TAP on the final netlists, clean and with a stuck bit in each kind of SRAM
gate-mbist:
	@$(call gate_check,$@,mbist)

# GNSS pulse to timestamp at every phase against clk_core
gate-gnss-rtl:
	@$(call gate_check,$@,gnss --source rtl)

gate-gnss-netlist:
	@$(call gate_check,$@,gnss --source netlist)

# Bad inputs
gate-scan-bad:
	@$(call gate_bad,$@,scan --level cta_meas)

gate-resets-bad:
	@$(call gate_bad,$@,resets)

gate-power-bad:
	@$(call gate_bad,$@,power)

gate-mbist-bad:
	@$(call gate_bad,$@,mbist)

gate-gnss-bad:
	@$(call gate_bad,$@,gnss --source rtl)

# Every check on the ECO'd top, with the unchanged partition inside
$(GATE_ECO_CHECKS) $(GATE_ECO_BAD): GATE_BUILD = $(GATE_ECO_BUILD)
$(GATE_ECO_CHECKS) $(GATE_ECO_BAD): GATE_TOP_NETLIST = $(GATE_ECO_TOP_NETLIST)
$(GATE_ECO_CHECKS) $(GATE_ECO_BAD): GATE_TOP_CHAINS = $(GATE_ECO_TOP_CHAINS)
$(GATE_ECO_CHECKS) $(GATE_ECO_BAD): GATE_DESIGN = $(GATE_ECO_DESIGN)
$(GATE_ECO_CHECKS) $(GATE_ECO_BAD): GATE_EDGES = rising,falling
$(GATE_ECO_CHECKS) $(GATE_ECO_BAD): GATE_TAG = eco

gate-eco: $(GATE_ECO_CHECKS)

gate-eco-bad: $(GATE_ECO_BAD)

gate-eco-scan-top:
	@$(call gate_check,$@,scan --level cta_top)

gate-eco-resets:
	@$(call gate_check,$@,resets)

gate-eco-power:
	@$(call gate_check,$@,power)

gate-eco-mbist:
	@$(call gate_check,$@,mbist)

gate-eco-gnss-rtl:
	@$(call gate_check,$@,gnss --source rtl)

gate-eco-gnss-netlist:
	@$(call gate_check,$@,gnss --source netlist)

# Bad inputs of the ECO
gate-eco-scan-bad:
	@$(call gate_bad,$@,--bad-case spare-off-chain scan --level cta_top)

gate-eco-mux-bad:
	@$(call gate_bad,$@,--bad-case mux-select scan --level cta_top)

gate-eco-resets-bad:
	@$(call gate_bad,$@,--bad-case setting-kept resets)

gate-eco-gnss-bad:
	@$(call gate_bad,$@,gnss --source rtl)

gate-eco-gnss-unwritten-bad:
	@$(call gate_bad,$@,--bad-case unwritten gnss --source rtl)

gate-eco-gnss-edge-bad:
	@$(call gate_bad,$@,--bad-case wrong-edge gnss --source netlist)

gate-eco-gnss-reset-bad:
	@$(call gate_bad,$@,--bad-case setting-kept gnss --source rtl)
