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

# Both revisions from a clean build folder, each judged by its own
# configuration, then the own checks. The respin is judged from its patched
# tree, whose RTL and bench are the changed ones.
signoff: fill-base
	signoff run $(CONFIG) -v
	$(MAKE) fill-respin respin-synth
	cd build/respin/tree && signoff run signoff/oneida_rfi_respin.toml -v
	$(MAKE) -k project-checks

# Hand-off views of each revision. Each Liberty view is written by an
# OpenROAD session of its own, with one corner loaded, since with both loaded
# the fast view takes the slow clock-to-output.
VIEWS        := build/views
VIEW_CORNERS := slow fast

.PHONY: views

views: views-base views-respin

views-base: fill-base
views-respin: fill-respin

views-%:
	mkdir -p $(VIEWS)/$*
	cp $(FLOW_WORK)/results/ihp-sg13g2/oneida_rfi/$*/6_final_filled.gds $(VIEWS)/$*/oneida_rfi.gds
	cp $(FLOW_WORK)/results/ihp-sg13g2/oneida_rfi/$*/6_final.v $(VIEWS)/$*/oneida_rfi.v
	cp constraints/func.sdc constraints/shift.sdc $(VIEWS)/$*/
	for corner in $(VIEW_CORNERS); do \
	    $(ORFS) FLOW_VARIANT=$* CORNERS=$$corner do-generate_abstract || exit 1; \
	    cp $(FLOW_WORK)/results/ihp-sg13g2/oneida_rfi/$*/oneida_rfi_$$corner.lib $(VIEWS)/$*/ || exit 1; \
	done
	cp $(FLOW_WORK)/results/ihp-sg13g2/oneida_rfi/$*/oneida_rfi.lef $(VIEWS)/$*/
	cp build/signoff/$(if $(filter respin,$*),oneida_rfi_respin,oneida_rfi)/parasitics/*.spef $(VIEWS)/$*/
	cp $(FLOW_WORK)/reports/ihp-sg13g2/oneida_rfi/$*/spare_map.csv $(VIEWS)/$*/
	cp build/checks/layer_xor.log $(VIEWS)/$*/
	ls -l $(VIEWS)/$*

clean:
	rm -rf build/*

check:
	bash scripts/run_checks.sh
