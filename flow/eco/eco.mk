# Metal-only ECO checks
#
# Run from the project's root as make -f flow/eco/eco.mk TARGET, with
# ECO_START the start layout's folder and ECO_BUILD the changed one's.

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.PHONY: xor xor-bad spares

ECO_START ?= build/cta_top
ECO_BUILD ?= build/cta_top_eco

# XOR of every layer but the routing metals and their vias
# Metal1 to Metal5 (8, 10, 30, 50, 67) and Via1 to Via4 (19, 29, 49, 66)
# may differ. The routing layers' figures are printed too.
XOR = python3 -B flow/eco/xor.py

xor:
	$(XOR) --old $(ECO_START)/final.gds --new $(ECO_BUILD)/final.gds --report $(ECO_BUILD)/xor.tsv

# Plant one Activ shape in a copy of the new GDS, where the XOR must fail
xor-bad:
	mkdir -p $(ECO_BUILD)/xor-bad
	$(XOR) --plant $(ECO_BUILD)/final.gds $(ECO_BUILD)/xor-bad/final.gds
	if $(XOR) --old $(ECO_START)/final.gds --new $(ECO_BUILD)/xor-bad/final.gds --report $(ECO_BUILD)/xor-bad/xor.tsv; then \
	  echo "eco: the XOR passed a GDS with a planted Activ shape"; exit 1; \
	fi
	echo "eco: the XOR failed on the planted Activ shape, as it must"

# Distance from each used spare to the farthest pin of the nets it joins
spares:
	python3 -B flow/eco/spare_report.py --def $(ECO_BUILD)/final.def --spares $(ECO_BUILD)/finish/spares_used.tsv \
	  --output $(ECO_BUILD)/spares_report.tsv
