# ==============================================================================
# flow.mk  physical flow targets through OpenROAD-flow-scripts
# ==============================================================================

FLOW_HOME    ?= /opt/orfs/flow
FLOW_WORK    := $(abspath build/flow)
FLOW_CONFIG  := $(abspath flow/config.mk)
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/oneida_rfi/base
FILL_CONFIG  := $(abspath flow/fill.json)

# The platform sets FILL_CONFIG after the design's settings, so the project's
# own rules, without TopMetal2, go on the command line
ORFS         := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
                FILL_CONFIG=$(FILL_CONFIG)

.PHONY: synth floorplan place cts route final check-floorplan clean-flow

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

synth:
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

final: route
	$(ORFS) finish

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check-floorplan:
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(FLOW_WORK)
