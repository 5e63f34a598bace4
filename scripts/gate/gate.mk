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
GATE_EDGES ?= rising,falling

# clk_core period of every harness but scan shift, in ns
GATE_CORE_PERIOD ?= 7.5

GATE_RUN = SIM_CMD='$(SIM_CMD)' $(GATE_PYTHON) scripts/gate/gate.py --build $(GATE_BUILD) \
	--timeout $(GATE_TIMEOUT) --seed $(GATE_SEED) --core-period $(GATE_CORE_PERIOD) \
	--meas-netlist $(GATE_MEAS_NETLIST) --meas-chains $(GATE_MEAS_CHAINS) \
	--top-netlist $(GATE_TOP_NETLIST) --top-chains $(GATE_TOP_CHAINS) \
	--design $(GATE_DESIGN) --edges $(GATE_EDGES)

GATE_CHECKS := gate-scan-meas gate-scan-top gate-resets gate-power gate-mbist gate-mbist-handover \
	gate-gnss-rtl gate-gnss-netlist gate-pps-reset gate-pps-switch gate-time-high-rtl gate-time-high-netlist \
	gate-mbist-order-rtl gate-mbist-order-netlist
GATE_BAD := gate-scan-bad gate-scan-top-bad gate-scan-enable-bad gate-scan-gate-bad gate-resets-bad gate-resets-setting-bad \
	gate-power-bad gate-mbist-bad gate-mbist-handover-bad gate-gnss-bad gate-gnss-unwritten-bad \
	gate-gnss-edge-bad gate-gnss-reset-bad gate-pps-reset-bad gate-pps-switch-bad gate-time-high-bad \
	gate-time-high-unloaded-bad gate-mbist-order-bad

.PHONY: gate gate-bad gate-scan $(GATE_CHECKS) $(GATE_BAD)
.NOTPARALLEL: gate gate-bad

gate: $(GATE_CHECKS)

gate-bad: $(GATE_BAD)

gate-scan: gate-scan-meas gate-scan-top

# Run one check and keep its output
# $(1): target, $(2): arguments
gate_check = mkdir -p $(GATE_BUILD) && set -o pipefail && $(GATE_RUN) $(2) 2>&1 | tee $(GATE_BUILD)/$(1).txt

# Run a check on its bad input, which must run to its end and fail
# A check that stops early, on a missing file or probe or an unparsed line, exits with 2, and
# that is no evidence that the bad input was caught.
gate_bad = mkdir -p $(GATE_BUILD) && set -o pipefail && status=0 && \
	{ $(GATE_RUN) --bad $(2) 2>&1 | tee $(GATE_BUILD)/$(1).txt | sed 's/^/$(1), on its bad input: /' || status=$$?; }; \
	if [ $$status = 1 ]; then \
	  echo "$(1): PASS the check failed on its bad input, as it must"; \
	elif [ $$status = 0 ]; then \
	  echo "$(1): FAIL the check passed on its bad input"; exit 1; \
	else \
	  echo "$(1): FAIL the check could not run on its bad input (exit code $$status)"; exit 1; \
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

# MBIST from the TAP on the final netlists, clean, with a stuck bit in each kind of SRAM, and with
# coupling and decoder faults that only the right March order finds
gate-mbist:
	@$(call gate_check,$@,mbist)

# MBIST with core_rst_n inside the handover from the clk_core part to port B
gate-mbist-handover:
	@$(call gate_check,$@,mbist-handover --source netlist)

# GNSS pulse to timestamp for both edges at every phase against clk_core
gate-gnss-rtl:
	@$(call gate_check,$@,gnss --source rtl)

gate-gnss-netlist:
	@$(call gate_check,$@,gnss --source netlist)

# core_rst_n alone with the pulse held across the release, on the netlists
gate-pps-reset:
	@$(call gate_check,$@,pps-reset --source netlist)

# Changes of CTRL.PPS_FALLING around pulse edges, on the netlists
gate-pps-switch:
	@$(call gate_check,$@,pps-switch --source netlist)

# TIME_HI and PPS_HI with the sample counter preset near a carry into its high word
gate-time-high-rtl:
	@$(call gate_check,$@,time-high --source rtl)

gate-time-high-netlist:
	@$(call gate_check,$@,time-high --source netlist)

# MBIST with one order fault on one port of a results macro a run, for elements 1 to 4 of both ports
gate-mbist-order-rtl:
	@$(call gate_check,$@,mbist-order --source rtl)

gate-mbist-order-netlist:
	@$(call gate_check,$@,mbist-order --source netlist)

# Bad inputs
gate-scan-bad:
	@$(call gate_bad,$@,scan --level cta_meas)

gate-scan-top-bad:
	@$(call gate_bad,$@,--bad-case off-chain scan --level cta_top)

gate-scan-enable-bad:
	@$(call gate_bad,$@,--bad-case enable scan --level cta_top)

gate-scan-gate-bad:
	@$(call gate_bad,$@,--bad-case gate-enable scan --level cta_meas)

gate-resets-bad:
	@$(call gate_bad,$@,resets)

gate-resets-setting-bad:
	@$(call gate_bad,$@,--bad-case setting-kept resets)

gate-power-bad:
	@$(call gate_bad,$@,power)

gate-mbist-bad:
	@$(call gate_bad,$@,mbist)

gate-mbist-handover-bad:
	@$(call gate_bad,$@,mbist-handover --source netlist)

gate-gnss-bad:
	@$(call gate_bad,$@,gnss --source rtl)

gate-gnss-unwritten-bad:
	@$(call gate_bad,$@,--bad-case unwritten gnss --source rtl)

gate-gnss-edge-bad:
	@$(call gate_bad,$@,--bad-case wrong-edge gnss --source netlist)

gate-gnss-reset-bad:
	@$(call gate_bad,$@,--bad-case setting-kept gnss --source rtl)

gate-pps-reset-bad:
	@$(call gate_bad,$@,pps-reset --source netlist)

gate-pps-switch-bad:
	@$(call gate_bad,$@,pps-switch --source netlist)

gate-time-high-bad:
	@$(call gate_bad,$@,time-high --source rtl)

gate-time-high-unloaded-bad:
	@$(call gate_bad,$@,--bad-case unloaded time-high --source rtl)

gate-mbist-order-bad:
	@$(call gate_bad,$@,mbist-order --source rtl)
