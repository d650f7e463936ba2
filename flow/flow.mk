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

.PHONY: synth floorplan place cts route route-repair final check-floorplan clean-flow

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

# Repair on the routed wires, from the route stage's last step. Its database
# then stands in for the route stage's result, so that metal fill, the final
# report and the GDS are built on it.
REPAIRED := $(FLOW_RESULTS)/5_4_route_repair.odb

# The copies go by content, so that the later stages are not run again for
# a repaired database that did not change.
# After the repair, flip-flops far from their leaf buffer get a leaf buffer
# of their own (flow/clock_pins.tcl). The new buffers delay those flip-flops'
# clocks after the repair's last timing: in run R18 a shift path into one
# such spare then missed hold by 0.033 ns at sign-off. The routed repair
# therefore runs once more on that database, as 5_6_clock_pin_repair, with
# the clock tree left as it is, and its database goes on.
CLOCK_PINS := $(FLOW_RESULTS)/5_5_clock_pins.odb
CLOCK_PIN_REPAIRED := $(FLOW_RESULTS)/5_6_clock_pin_repair.odb

route-repair: route
	$(MAKE) --no-print-directory $(REPAIRED)
	$(MAKE) --no-print-directory $(CLOCK_PINS)
	$(MAKE) --no-print-directory $(CLOCK_PIN_REPAIRED)
	cmp -s $(CLOCK_PIN_REPAIRED) $(FLOW_RESULTS)/5_route.odb || cp $(CLOCK_PIN_REPAIRED) $(FLOW_RESULTS)/5_route.odb
	cmp -s $(FLOW_RESULTS)/5_6_clock_pin_repair.sdc $(FLOW_RESULTS)/5_route.sdc || \
	    cp $(FLOW_RESULTS)/5_6_clock_pin_repair.sdc $(FLOW_RESULTS)/5_route.sdc

$(REPAIRED): $(FLOW_RESULTS)/5_3_fillcell.odb flow/route_repair.tcl flow/clock_trim.tcl flow/macro_lag.tcl \
             flow/clock_balance.tcl
	$(ORFS) run RUN_SCRIPT=$(abspath flow/route_repair.tcl) RUN_LOG_NAME_STEM=5_4_route_repair

$(CLOCK_PINS): $(REPAIRED) flow/clock_pins.tcl flow/clock_rows.tcl
	$(ORFS) run RUN_SCRIPT=$(abspath flow/clock_pins.tcl) RUN_LOG_NAME_STEM=5_5_clock_pins

$(CLOCK_PIN_REPAIRED): $(CLOCK_PINS) flow/route_repair.tcl flow/macro_lag.tcl flow/clock_trim.tcl
	ROUTE_REPAIR_NAME=clock_pin_repair $(ORFS) run RUN_SCRIPT=$(abspath flow/route_repair.tcl) \
	    RUN_LOG_NAME_STEM=5_6_clock_pin_repair

final: route-repair
	$(ORFS) finish

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check-floorplan:
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(FLOW_WORK)

# ------------------------------------------------------------------------------
# Metal-only respin
# ------------------------------------------------------------------------------

# The respin starts from the routed base and ends as FLOW_VARIANT respin.
# Synthesis of the patched RTL runs inside the respin tree, whose build
# folder is this one.
RESPIN_BASE     ?= $(FLOW_RESULTS)/6_final.odb
RESPIN_MAP      ?= $(FLOW_WORK)/reports/ihp-sg13g2/oneida_rfi/base/spare_map.csv
RESPIN_THREADS  ?= 4
RESPIN_TREE     ?= build/respin/tree
RESPIN_RESULTS  := $(FLOW_WORK)/results/ihp-sg13g2/oneida_rfi/respin
RESPIN_REPORTS  := $(FLOW_WORK)/reports/ihp-sg13g2/oneida_rfi/respin
RESPIN_ORFS     := $(ORFS) FLOW_VARIANT=respin NUM_CORES=$(RESPIN_THREADS)

.PHONY: respin respin-eco respin-finish respin-synth respin-signoff check-respin-gates

respin: respin-finish check-respin-gates

# The base is built first unless another routed base is named
respin-eco: $(if $(filter $(FLOW_RESULTS)/6_final.odb,$(RESPIN_BASE)),final)
	$(RESPIN_ORFS) run RUN_SCRIPT=$(abspath eco/respin.tcl) RESPIN_BASE=$(abspath $(RESPIN_BASE)) \
	    RUN_LOG_NAME_STEM=6_0_respin

respin-finish: respin-eco
	$(RESPIN_ORFS) do-6_report
	cp $(RESPIN_RESULTS)/6_1_fill.sdc $(RESPIN_RESULTS)/6_final.sdc
	$(RESPIN_ORFS) do-gds

check-respin-gates:
	@mkdir -p $(RESPIN_REPORTS)
	set -o pipefail; GATES_BASE=$(RESPIN_BASE) GATES_RESPIN=$(RESPIN_RESULTS)/6_final.odb GATES_MAP=$(RESPIN_MAP) \
	    GATES_REPORT=$(RESPIN_REPORTS)/respin_gates.rpt \
	    openroad -no_init -no_splash -exit scripts/respin_gates.tcl 2>&1 | grep -v '^\[INFO ODB'

respin-synth: respin-tree
	cd $(RESPIN_TREE) && $(MAKE) synth FLOW_VARIANT=respin_synth NUM_CORES=$(RESPIN_THREADS)

respin-signoff: respin respin-synth
	signoff run signoff/oneida_rfi_respin.toml -v

# ------------------------------------------------------------------------------
# Base-layer fill
# ------------------------------------------------------------------------------

# Activ and GatPoly fill go into a copy of a variant's final GDS, the base's
# or the respin's, and sign-off reads that copy
FILL_PYTHON ?= $(or $(PYTHON_EXE),python3)
FILLED_GDS  := $(FLOW_RESULTS)/6_final_filled.gds

.PHONY: fill-base fill-respin

fill-base: final
	$(MAKE) --no-print-directory $(FILLED_GDS)

fill-respin: respin-finish
	$(MAKE) --no-print-directory $(RESPIN_RESULTS)/6_final_filled.gds

%/6_final_filled.gds: %/6_final.gds scripts/fill_base.py
	@mkdir -p $(subst /results/,/logs/,$*)
	set -o pipefail; $(FILL_PYTHON) scripts/fill_base.py $< $@.partial 2>&1 | tee $(subst /results/,/logs/,$*)/6_fill_base.log
	mv $@.partial $@
