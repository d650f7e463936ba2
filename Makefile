# ==============================================================================
# Makefile  oneida_rfi build, check and sign-off targets
# ==============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
CONFIG  := signoff/oneida_rfi.toml

.PHONY: all model bench xcheck unit ci check signoff release views clean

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

unit:
	bash scripts/unit_checks.sh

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
# configuration from this root, then the own checks. The base's sign-off
# runs on SIGNOFF_CORES while the respin is built on RESPIN_THREADS, and the
# respin's sign-off starts on RESPIN_SIGNOFF_CORES as soon as the respin is
# built, so that at most 14 cores are busy by default. Both runs write their
# rows to runs/signoff.csv. A failing verdict does not stop the other
# revision or the own checks, but fails the target. Both logs are shown when
# both runs are done. The release bars compare with that record, so they run
# after it, as `make release`.
SIGNOFF_FLAGS        ?= --record
SIGNOFF_CORES        ?= 8
RESPIN_SIGNOFF_CORES ?= 6

signoff: fill-base
	mkdir -p build/logs; \
	status=0; \
	signoff run $(CONFIG) -v -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > build/logs/signoff_base.log 2>&1 & base=$$!; \
	if $(MAKE) fill-respin respin-synth; then \
	    signoff run signoff/oneida_rfi_respin.toml -v -j $(RESPIN_SIGNOFF_CORES) $(SIGNOFF_FLAGS) \
	        > build/logs/signoff_respin.log 2>&1 || status=1; \
	    $(MAKE) check-respin-gates || status=1; \
	else \
	    echo "the respin was not built" > build/logs/signoff_respin.log; \
	    status=1; \
	fi; \
	wait $$base || status=1; \
	cat build/logs/signoff_base.log build/logs/signoff_respin.log; \
	$(MAKE) -k project-checks || status=1; \
	exit $$status

# Both release runs side by side, each on RELEASE_CORES cores; the respin's
# log is shown after the base's
RELEASE_CORES ?= 6

release:
	mkdir -p build/logs; \
	status=0; \
	signoff run signoff/oneida_rfi_respin.toml -v -j $(RELEASE_CORES) --release --out build/signoff/release_respin \
	    > build/logs/release_respin.log 2>&1 & respin=$$!; \
	signoff run $(CONFIG) -v -j $(RELEASE_CORES) --release --out build/signoff/release_base || status=1; \
	wait $$respin || status=1; \
	cat build/logs/release_respin.log; \
	exit $$status

# Hand-off views of each revision. Each Liberty view is written by an
# OpenROAD session of its own, with one corner loaded, since with both loaded
# the fast view takes the slow clock-to-output.
VIEWS        := build/views
VIEW_CORNERS := slow fast

# The timing model counts an input's driving cell into its arcs, clk's
# included, so the abstracts are written from func.sdc without
# set_driving_cell. ORFS reads the SDC of an abstract from the results
# folder, so each revision gets a results folder of its own that holds this
# SDC as 6_final.sdc beside links to the final database and its extraction.
# The flow's settings set TIME_TEST_PORTS, which is cleared here so that the
# abstracts take the functional mode that the views deliver.
ABSTRACT := $(abspath build/abstract)

.PHONY: views

views: views-base views-respin

# The respin's targets are phony and would run its ECO again, so an existing
# filled respin GDS is taken as it is
views-base: fill-base
views-respin: $(if $(wildcard $(RESPIN_RESULTS)/6_final_filled.gds),,fill-respin)

views-%:
	mkdir -p $(VIEWS)/$* $(ABSTRACT)/$*
	cp $(FLOW_WORK)/results/ihp-sg13g2/oneida_rfi/$*/6_final_filled.gds $(VIEWS)/$*/oneida_rfi.gds
	cp $(FLOW_WORK)/results/ihp-sg13g2/oneida_rfi/$*/6_final.v $(VIEWS)/$*/oneida_rfi.v
	cp constraints/func.sdc constraints/shift.sdc $(VIEWS)/$*/
	for file in 6_final.odb 6_final.spef; do \
	    test -s $(FLOW_WORK)/results/ihp-sg13g2/oneida_rfi/$*/$$file || exit 1; \
	    ln -sfn $(FLOW_WORK)/results/ihp-sg13g2/oneida_rfi/$*/$$file $(ABSTRACT)/$*/$$file; \
	done
	sed '/^set_driving_cell /d' constraints/func.sdc > $(ABSTRACT)/$*/6_final.sdc
	! grep -n set_driving_cell $(ABSTRACT)/$*/6_final.sdc
	for corner in $(VIEW_CORNERS); do \
	    $(ORFS) FLOW_VARIANT=$* RESULTS_DIR=$(ABSTRACT)/$* CORNERS=$$corner TIME_TEST_PORTS=0 do-generate_abstract || exit 1; \
	    cp $(ABSTRACT)/$*/oneida_rfi_$$corner.lib $(VIEWS)/$*/ || exit 1; \
	done
	cp $(ABSTRACT)/$*/oneida_rfi.lef $(VIEWS)/$*/
	cp build/signoff/$(if $(filter respin,$*),oneida_rfi_respin,oneida_rfi)/parasitics/*.spef $(VIEWS)/$*/
	cp $(FLOW_WORK)/reports/ihp-sg13g2/oneida_rfi/$*/spare_map.csv $(VIEWS)/$*/
	cp build/checks/layer_xor.log $(VIEWS)/$*/
	ls -l $(VIEWS)/$*

clean:
	rm -rf build/*

check:
	bash scripts/run_checks.sh
