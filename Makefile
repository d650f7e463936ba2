# ==============================================================================
# Makefile  oneida_rfi build, check and sign-off targets
# ==============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
CONFIG  := signoff/oneida_rfi.toml

.PHONY: all model bench xcheck ci check signoff views clean

all: bench

# ------------------------------------------------------------------------------
# Reference model and cases
# ------------------------------------------------------------------------------

model:
	$(PYTHON) model/gen_cases.py

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------

bench:
	signoff run $(CONFIG) --only lock,design,bench

xcheck:
	bash scripts/xcheck.sh

# ------------------------------------------------------------------------------
# Physical flow
# ------------------------------------------------------------------------------

include flow/flow.mk
include scripts/checks.mk
include eco/eco.mk

# ------------------------------------------------------------------------------
# Continuous integration and sign-off
# ------------------------------------------------------------------------------

ci:
	bash .ci/run

# Every stage from a clean build folder, then the judgement and the own checks
signoff: fill-base
	signoff run $(CONFIG) -v
	$(MAKE) -k project-checks

# Hand-off views from the final layout
VIEWS := build/views

views: final
	mkdir -p $(VIEWS)
	cp $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/6_final.sdc $(VIEWS)/
	$(ORFS) generate_abstract
	cp $(FLOW_RESULTS)/oneida_rfi.lef $(FLOW_RESULTS)/oneida_rfi.lib $(VIEWS)/
	cp build/signoff/oneida_rfi/parasitics/*.spef $(VIEWS)/

clean:
	rm -rf build/*

check:
	bash scripts/run_checks.sh
