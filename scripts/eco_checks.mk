# Floorplan check of a metal-only change

# A change's final layout is judged as a final layout with its used spares
# accepted, and its chains must match the chain list that the change
# wrote. By default the check runs on the top's final layout and the
# flow's chain list, where no spare is used, and ECO_LAYOUT names a
# changed layout with its chain list in reports/. Each level runs in a
# make of flow/flow.mk, which gives the check's command.
ECO_LEVEL ?= cta_top
ECO_LAYOUT ?= build/$(ECO_LEVEL)
ECO_DEF ?= $(ECO_LAYOUT)/final.def
ECO_CHAINS ?= $(ECO_LAYOUT)/reports/scan_chains.txt
ECO_CHECKS ?= $(ECO_LAYOUT)/eco-check

.PHONY: eco-check eco-check-bad

ifeq ($(LEVEL),)

eco-check eco-check-bad:
	$(MAKE) --no-print-directory -f flow/flow.mk -f scripts/eco_checks.mk LEVEL=$(ECO_LEVEL) \
	  ECO_DEF=$(ECO_DEF) ECO_CHAINS=$(ECO_CHAINS) ECO_CHECKS=$(ECO_CHECKS) $@

else

# Run the check on a final DEF and a chain list
eco_check = DEF_FILE=$(1) SCAN_CHAIN_FILE=$(2) DEF_STAGE=final SPARES_USED_ALLOWED=1 $(CHECK_FLOORPLAN)
ECO_BAD := $(ECO_CHECKS)/bad
PLANTED := $(ECO_BAD)/planted
PLANTED_DEF := $(PLANTED)/final.def
PLANTED_CHAINS := $(PLANTED)/scan_chains.txt

# Wire three spares into a copy of the layout as a change would
ECO_PLANT = DEF_FILE=$(ECO_DEF) SCAN_CHAIN_FILE=$(ECO_CHAINS) PLANT_DEF=$(PLANTED_DEF) PLANT_CHAINS=$(PLANTED_CHAINS) \
	LEF_FILES="$(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)" \
	openroad -exit -no_init -threads $(TOOL_THREADS) scripts/eco_plant.tcl

# Move one spare pin onto another net: $(1) spare, $(2) pin, $(3) net, $(4) input, $(5) output
define move_pin
	awk -v spare=$(1) -v pin=$(2) -v net=$(3) \
	  '/^NETS / {nets = 1} /^END NETS/ {nets = 0} \
	  nets {gsub(" \\( " spare " " pin " \\)", "")} \
	  nets && $$1 == "-" && $$2 == net {sub(" " net " ", " " net " ( " spare " " pin " ) ")} \
	  {print}' $(4) > $(5)
	test "$$(grep -c "( $(1) $(2) )" $(5))" -eq 1
	grep -q "^ *- $(3) ( $(1) $(2) )" $(5)
endef

eco-check: $(ECO_DEF) $(ECO_CHAINS)
	mkdir -p $(ECO_CHECKS)
	$(call eco_check,$(ECO_DEF),$(ECO_CHAINS)) 2>&1 | tee $(ECO_CHECKS)/check.log

# Bad inputs of the change's check
# Three spares are first planted on a copy of the final layout, which the
# check must accept. Each bad input is a copy of that one with one rule
# broken, and the check must fail on it. The planted spares and their scan
# mux come from the run on the planted layout, less the spares that the
# layout already used.
eco-check-bad: eco-check
	rm -rf $(ECO_BAD)
	mkdir -p $(PLANTED) $(ECO_BAD)/half-used $(ECO_BAD)/coverage $(ECO_BAD)/scan $(ECO_BAD)/chains $(ECO_BAD)/tied

	@echo "eco-check-bad: a planted change, a spare flip-flop behind a spare mux on a chain and a spare NAND2 ahead of it"
	$(ECO_PLANT) 2>&1 | tee $(PLANTED)/plant.log
	$(call eco_check,$(PLANTED_DEF),$(PLANTED_CHAINS)) > $(PLANTED)/check.log 2>&1
	sed -n 's/^floorplan-check: used spare \(spare_c[0-9]*_[a-z0-9_]*\) as .*/\1/p' $(ECO_CHECKS)/check.log > $(ECO_BAD)/before.txt
	grep -q "ok   $$(( $$(wc -l < $(ECO_BAD)/before.txt) + 3 )) spares used" $(PLANTED)/check.log
	sed -n 's/^floorplan-check: used spare \(spare_c[0-9]*_[a-z0-9_]*\) as .*/\1/p' $(PLANTED)/check.log \
	  | { grep -vxF -f $(ECO_BAD)/before.txt || true; } > $(ECO_BAD)/used.txt
	sed -n 's/^floorplan-check: used spare \(spare_c[0-9]*_flop\) shifts through \([^/]*\)\/.*/\1 \2/p' \
	  $(PLANTED)/check.log | { grep -wF -f $(ECO_BAD)/used.txt || true; } | head -n 1 > $(ECO_BAD)/scan_mux.txt
	test "$$(wc -l < $(ECO_BAD)/used.txt)" -eq 3
	test -s $(ECO_BAD)/scan_mux.txt

	@echo "eco-check-bad: an unused spare with one input on scan_en and its output open"
	! grep -qx spare_c000_nand2_0 $(ECO_BAD)/used.txt
	$(call move_pin,spare_c000_nand2_0,A,scan_en,$(PLANTED_DEF),$(ECO_BAD)/half-used/final.def)
	! $(call eco_check,$(ECO_BAD)/half-used/final.def,$(PLANTED_CHAINS)) > $(ECO_BAD)/half-used/check.log 2>&1
	grep "FAIL" $(ECO_BAD)/half-used/check.log | sed 's/^/eco-check-bad: the bad input half-used gave: /'
	grep -q "FAIL spare spare_c000_nand2_0 is half used, with A on scan_en and its output open" $(ECO_BAD)/half-used/check.log
	test "$$(grep -c "floorplan-check: FAIL " $(ECO_BAD)/half-used/check.log)" -eq 1

	@echo "eco-check-bad: a used spare NAND2 with its B input back on the cluster's tie"
	grep '_nand2_0$$' $(ECO_BAD)/used.txt > $(ECO_BAD)/tied/gate.txt
	sed 's/_nand2_0$$/_low_0/' $(ECO_BAD)/tied/gate.txt > $(ECO_BAD)/tied/tie.txt
	$(call move_pin,$$(cat $(ECO_BAD)/tied/gate.txt),B,$$(cat $(ECO_BAD)/tied/tie.txt),$(PLANTED_DEF),$(ECO_BAD)/tied/final.def)
	! $(call eco_check,$(ECO_BAD)/tied/final.def,$(PLANTED_CHAINS)) > $(ECO_BAD)/tied/check.log 2>&1
	grep "FAIL" $(ECO_BAD)/tied/check.log | sed 's/^/eco-check-bad: the bad input tied gave: /'
	grep -q "FAIL used spare $$(cat $(ECO_BAD)/tied/gate.txt) still has B on its cluster's tie net" $(ECO_BAD)/tied/check.log
	test "$$(grep -c "floorplan-check: FAIL " $(ECO_BAD)/tied/check.log)" -eq 1

	@echo "eco-check-bad: the clusters that the change drew from, and every cluster within 300 um, lose their unused spares"
	sed 's/^spare_c\([0-9]*\)_.*/\1/' $(ECO_BAD)/used.txt | sort -u > $(ECO_BAD)/coverage/used_clusters.txt
	awk 'FILENAME == ARGV[1] {used[$$1] = 1; next} \
	  /^UNITS DISTANCE MICRONS/ {radius = 300 * $$4} \
	  $$1 == "-" && $$2 ~ /^spare_c[0-9]+_flop$$/ {for (i = 1; i < NF; i++) if ($$i == "FIXED" || $$i == "PLACED") {number = substr($$2, 8, 3); x[number] = $$(i + 2); y[number] = $$(i + 3)}} \
	  END {for (a in x) for (b in used) if ((a in used) || \
	    (x[a] > x[b] ? x[a] - x[b] : x[b] - x[a]) + (y[a] > y[b] ? y[a] - y[b] : y[b] - y[a]) <= radius) {print a; break}}' \
	  $(ECO_BAD)/coverage/used_clusters.txt $(PLANTED_DEF) | sort -u > $(ECO_BAD)/coverage/clusters.txt
	test "$$(wc -l < $(ECO_BAD)/coverage/clusters.txt)" -gt "$$(wc -l < $(ECO_BAD)/coverage/used_clusters.txt)"
	awk 'FILENAME == ARGV[1] {cluster[$$1] = 1; next} \
	  FILENAME == ARGV[2] {used[$$1] = 1; next} \
	  /^COMPONENTS / {section = "components"} \
	  /^NETS / {section = "nets"} \
	  /^END / {section = ""} \
	  section == "components" && $$1 == "-" && match($$2, /^spare_c[0-9]+_/) && \
	    (substr($$2, 8, RLENGTH - 8) in cluster) && !($$2 in used) && $$2 !~ /_tie_[0-9]+$$/ {dropped[$$2] = 1; skip = 1} \
	  skip {if ($$NF == ";") skip = 0; next} \
	  section == "nets" && /\(/ {line = ""; \
	    for (i = 1; i <= NF; i++) {if ($$i == "(" && ($$(i + 1) in dropped)) {i += 3; continue} line = line " " $$i} \
	    $$0 = "   " line} \
	  {print}' $(ECO_BAD)/coverage/clusters.txt $(ECO_BAD)/used.txt $(PLANTED_DEF) > $(ECO_BAD)/coverage/final.def
	test "$$(awk '/^COMPONENTS /,/^END COMPONENTS/' $(ECO_BAD)/coverage/final.def | grep -c ' - spare_c')" -lt \
	  "$$(awk '/^COMPONENTS /,/^END COMPONENTS/' $(PLANTED_DEF) | grep -c ' - spare_c')"
	! $(call eco_check,$(ECO_BAD)/coverage/final.def,$(PLANTED_CHAINS)) > $(ECO_BAD)/coverage/check.log 2>&1
	grep "FAIL .* row points\|clusters still hold" $(ECO_BAD)/coverage/check.log | sed 's/^/eco-check-bad: the bad input coverage gave: /'
	grep -q "FAIL .* row points lie beyond 200 um of a cluster with unused spares" $(ECO_BAD)/coverage/check.log
	test "$$(grep -c '^floorplan-check: used spare .* as ' $(ECO_BAD)/coverage/check.log)" -eq \
	  "$$(cat $(ECO_BAD)/before.txt $(ECO_BAD)/used.txt | wc -l)"

	@echo "eco-check-bad: the scan mux of a used flip-flop with its select held low"
	cut -d ' ' -f 1 $(ECO_BAD)/scan_mux.txt > $(ECO_BAD)/scan/flop.txt
	cut -d ' ' -f 2 $(ECO_BAD)/scan_mux.txt > $(ECO_BAD)/scan/mux.txt
	sed 's/_mux2$$/_low_0/' $(ECO_BAD)/scan/mux.txt > $(ECO_BAD)/scan/tie.txt
	$(call move_pin,$$(cat $(ECO_BAD)/scan/mux.txt),S,$$(cat $(ECO_BAD)/scan/tie.txt),$(PLANTED_DEF),$(ECO_BAD)/scan/final.def)
	! $(call eco_check,$(ECO_BAD)/scan/final.def,$(PLANTED_CHAINS)) > $(ECO_BAD)/scan/check.log 2>&1
	grep "FAIL" $(ECO_BAD)/scan/check.log | sed 's/^/eco-check-bad: the bad input scan gave: /'
	grep -q "FAIL used spare flip-flop $$(cat $(ECO_BAD)/scan/flop.txt) is on no chain" $(ECO_BAD)/scan/check.log
	grep -q "FAIL chain .* does not reach scan_out" $(ECO_BAD)/scan/check.log
	grep -q "FAIL used spare $$(cat $(ECO_BAD)/scan/mux.txt) still has S on its cluster's tie net" $(ECO_BAD)/scan/check.log
	grep -q "FAIL chain .* differs from the chain list" $(ECO_BAD)/scan/check.log

	@echo "eco-check-bad: the chain list with the first two flops of a chain swapped"
	awk 'NR == 1 {chain = $$1} NR == 2 {exit !($$1 == chain && $$2 == 1)}' $(PLANTED_CHAINS)
	awk 'NR == 1 {first = $$3; next} NR == 2 {print $$1, 0, $$3; print $$1, 1, first; next} {print}' \
	  $(PLANTED_CHAINS) > $(ECO_BAD)/chains/scan_chains.txt
	! $(call eco_check,$(PLANTED_DEF),$(ECO_BAD)/chains/scan_chains.txt) > $(ECO_BAD)/chains/check.log 2>&1
	grep "FAIL" $(ECO_BAD)/chains/check.log | sed 's/^/eco-check-bad: the bad input chains gave: /'
	grep -q "FAIL chain [0-9]* differs from the chain list at position 0" $(ECO_BAD)/chains/check.log
	test "$$(grep -c "floorplan-check: FAIL " $(ECO_BAD)/chains/check.log)" -eq 1
	@echo "eco-check-bad: the check accepted the planted change and failed on a half-used spare, on a used spare left on its tie, on lost coverage, on a broken scan mux and on a wrong chain list, as it must"

endif
