# ==============================================================================
# Makefile  oneida_rfi build, check and sign-off targets
# ==============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
CONFIG  := signoff/oneida_rfi.toml

.PHONY: all model bench xcheck ci check signoff clean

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

# ------------------------------------------------------------------------------
# Continuous integration and sign-off
# ------------------------------------------------------------------------------

ci:
	bash .ci/run

clean:
	rm -rf build/*

check:
	bash scripts/run_checks.sh
