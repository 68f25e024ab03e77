# Enif-TC build: model, vectors, bench, flow and sign-off
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CORES ?= 8
CONFIG := signoff/enif_tc.toml

.PHONY: all model cases bench mutants coverage ci-function lock handoff

all: cases bench gds handoff

# MODELS AND VECTORS
model:
	$(MAKE) -C model/murphi

cases:
	$(PYTHON) model/gen_cases.py

# FUNCTION
lock:
	signoff lock

bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff_bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff_mutants

coverage:
	signoff run $(CONFIG) --only coverage -j $(SIGNOFF_CORES) --out build/signoff_coverage

ci-function:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/ci_function

-include flow/flow.mk
-include flow/revb.mk
include scripts/checks.mk

# HAND-OFF VIEWS
# Each timing view is written in a session with one corner loaded, because with both loaded
# the fast view takes the slow clock-to-output and hides hold misses at the top level.
HANDOFF := build/handoff

handoff: gds
	mkdir -p $(HANDOFF)
	for corner in slow fast; do \
	  $(ORFS) do-generate_abstract CORNERS=$$corner || exit 1; \
	  cp $(FLOW_RESULTS)/enif_tc_$$corner.lib $(HANDOFF)/ || exit 1; \
	done
	cp $(FLOW_RESULTS)/enif_tc.lef $(HANDOFF)/enif_tc.lef
	cp $(FLOW_RESULTS)/6_final.gds $(HANDOFF)/enif_tc.gds
	cp $(FLOW_RESULTS)/6_final.v $(HANDOFF)/enif_tc.v
	cp $(FLOW_RESULTS)/6_final.spef $(HANDOFF)/enif_tc.spef
	cp constraints/enif_tc_common.sdc constraints/enif_tc_func.sdc constraints/enif_tc_shift.sdc $(HANDOFF)/
	ls -l $(HANDOFF)
