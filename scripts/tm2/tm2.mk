# TopMetal2 check of the final layouts

TM2_PYTHON ?= python3 -B
TM2_BUILD ?= build/tm2
TM2_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
TM2_PROPERTIES ?= $(TM2_KIT)/sg13g2.lyp
TM2_RULES ?= $(TM2_KIT)/drc/rule_decks/sg13g2_tech_default.json
TM2_MEAS_GDS ?= build/cta_meas/final.gds
TM2_TOP_GDS ?= build/cta_top/final.gds
TM2_CHECK = $(TM2_PYTHON) scripts/tm2/tm2_check.py --properties $(TM2_PROPERTIES) --rules $(TM2_RULES)

.PHONY: tm2 tm2-bad tm2-bad-lines tm2-bad-missing tm2-bad-layer

# Both levels, the top with the partition merged in
tm2:
	@mkdir -p $(TM2_BUILD)
	@$(TM2_CHECK) --report $(TM2_BUILD)/tm2.txt cta_meas=$(TM2_MEAS_GDS) cta_top=$(TM2_TOP_GDS)

# Each bad input must fail
tm2-bad: tm2-bad-lines tm2-bad-missing tm2-bad-layer

# $(1): bad case, $(2): check arguments, $(3): text that the failure must print
tm2_expect_failure = mkdir -p $(TM2_BUILD)/bad; \
	echo "tm2-bad: the check on the bad input $(1)"; \
	if $(TM2_CHECK) --report $(TM2_BUILD)/bad/$(1).txt $(2) > $(TM2_BUILD)/bad/$(1).log 2>&1; \
	then cat $(TM2_BUILD)/bad/$(1).log; echo "tm2-bad: FAIL, the check passed the bad input $(1)"; exit 1; \
	elif ! grep -q "$(3)" $(TM2_BUILD)/bad/$(1).log; \
	then cat $(TM2_BUILD)/bad/$(1).log; echo "tm2-bad: FAIL, the check failed on $(1) without '$(3)'"; exit 1; \
	else grep "FAIL\|broken" $(TM2_BUILD)/bad/$(1).log | sed 's/^/tm2-bad: the bad input $(1) gave: /'; echo "tm2-bad: PASS, the check failed on the bad input $(1)"; fi

# A copy of the top with two pairs of lines that break the rule and three that do not
tm2-bad-lines:
	@mkdir -p $(TM2_BUILD)/bad
	@$(TM2_PYTHON) scripts/tm2/draw_lines.py $(TM2_TOP_GDS) $(TM2_BUILD)/bad/lines.gds
	@$(call tm2_expect_failure,lines,cta_top=$(TM2_BUILD)/bad/lines.gds,FAIL 2 pairs break TM2.bR)

# A layout that is not there
tm2-bad-missing:
	@$(call tm2_expect_failure,missing,cta_top=$(TM2_BUILD)/bad/none.gds,is missing)

# Layer properties without TopMetal2
tm2-bad-layer:
	@mkdir -p $(TM2_BUILD)/bad && echo "<layer-properties></layer-properties>" > $(TM2_BUILD)/bad/empty.lyp
	@$(call tm2_expect_failure,layer,cta_top=$(TM2_TOP_GDS) --properties $(TM2_BUILD)/bad/empty.lyp,has no layer TopMetal2)
