# Proof that the AHB slave answers as release 1.5's did

# The slave takes a unit's error in one flip-flop since release 2.0. The
# proof compares it with release 1.5's slave, read from that release's
# commit, at every output in every cycle from reset, by k-induction. The
# bad input drops the error from the new flip-flop, where it must fail.
PROOF_BUILD ?= build/proof
PROOF_REFERENCE_COMMIT := 81a4055
PROOF_SBY ?= sby

.PHONY: proof-ahb proof-ahb-bad

# $(1): folder, $(2): slave under proof
define proof_ahb
	rm -rf $(1) && mkdir -p $(1)
	git show $(PROOF_REFERENCE_COMMIT):rtl/top/cta_ahb.sv | sed 's/^module cta_ahb (/module cta_ahb_old (/' > $(1)/ahb_reference.sv
	grep -q '^module cta_ahb_old (' $(1)/ahb_reference.sv
	cp $(2) $(1)/cta_ahb.sv
	cp scripts/proof/ahb_gate_model.sv scripts/proof/ahb_miter.sv scripts/proof/ahb.sby $(1)/
	status=0; ( cd $(1) && timeout 900 $(PROOF_SBY) -f ahb.sby > sby.log 2>&1 ) || status=$$?; echo $$status > $(1)/sby.rc
endef

proof-ahb:
	@echo "proof: the AHB slave against release 1.5's"
	@$(call proof_ahb,$(PROOF_BUILD)/ahb,rtl/top/cta_ahb.sv)
	@tail -n 2 $(PROOF_BUILD)/ahb/sby.log
	@test "$$(cat $(PROOF_BUILD)/ahb/sby.rc)" = 0 && grep -q "DONE (PASS" $(PROOF_BUILD)/ahb/sby.log
	@echo "proof: PASS, every output equals release 1.5's in every cycle"

proof-ahb-bad:
	@echo "proof: a slave whose error flip-flop drops the error, where the proof must fail"
	@mkdir -p $(PROOF_BUILD)/ahb-bad-source
	@sed 's/error_q <= state_q == WAIT & unit_done & unit_error;/error_q <= state_q == WAIT \& unit_done;/' \
	  rtl/top/cta_ahb.sv > $(PROOF_BUILD)/ahb-bad-source/cta_ahb.sv
	@! cmp -s rtl/top/cta_ahb.sv $(PROOF_BUILD)/ahb-bad-source/cta_ahb.sv
	@$(call proof_ahb,$(PROOF_BUILD)/ahb-bad,$(PROOF_BUILD)/ahb-bad-source/cta_ahb.sv)
	@tail -n 2 $(PROOF_BUILD)/ahb-bad/sby.log | sed 's/^/proof: the bad input gave: /'
	@grep -q "DONE (FAIL" $(PROOF_BUILD)/ahb-bad/sby.log
	@echo "proof: PASS, the proof fails on the slave without its error"
