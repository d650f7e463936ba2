# ==============================================================================
# checks.mk  own sign-off scripts for targets that signoff does not measure
# ==============================================================================

SHELL            := /bin/bash
CHECK_RESULTS    ?= build/flow/results/ihp-sg13g2/oneida_rfi/base
CHECK_PARASITICS ?= build/signoff/oneida_rfi/parasitics
CHECK_LOGS       ?= build/checks
CHECK_PYTHON     ?= $(or $(PYTHON_EXE),python3)
CHECK_OPENROAD   := openroad -no_init -no_splash -exit

# ------------------------------------------------------------------------------
# Databases and views
# ------------------------------------------------------------------------------

CLOCK_ODB          ?= $(CHECK_RESULTS)/6_final.odb
CLOCK_SDC          ?= $(CHECK_RESULTS)/6_final.sdc
SPEF_SLOW          ?= $(CHECK_PARASITICS)/slow_1p08V_125C.spef
SPEF_FAST          ?= $(CHECK_PARASITICS)/fast_1p32V_m40C.spef
SCAN_ODB           ?= $(CHECK_RESULTS)/6_final.odb
SPARE_ODB          ?= $(CHECK_RESULTS)/6_final.odb
SPARE_MAP          ?= $(CHECK_LOGS)/spare_map.csv
TOPMETAL2_GDS      ?= $(CHECK_RESULTS)/6_final_filled.gds
XOR_BASE_GDS       ?= $(CHECK_RESULTS)/6_final_filled.gds
XOR_RESPIN_GDS     ?= build/flow/results/ihp-sg13g2/oneida_rfi/respin/6_final_filled.gds
UTILIZATION_ODB    ?= $(CHECK_RESULTS)/2_floorplan.odb
UTILIZATION_TARGET ?= 52
LENGTH_ODB         ?= $(CHECK_RESULTS)/5_2_route.odb
LENGTH_GUIDE       ?= $(CHECK_RESULTS)/route.guide
PORT_ODB           ?= $(CHECK_RESULTS)/6_final.odb
PORT_SDC           ?= constraints/func.sdc

# The respin is judged by the same scripts on its own final views
CHECK_RESPIN_RESULTS    ?= build/flow/results/ihp-sg13g2/oneida_rfi/respin
CHECK_RESPIN_PARASITICS ?= build/signoff/oneida_rfi_respin/parasitics
RESPIN_CLOCK_ODB        ?= $(CHECK_RESPIN_RESULTS)/6_final.odb
RESPIN_CLOCK_SDC        ?= $(CHECK_RESPIN_RESULTS)/6_final.sdc
RESPIN_SPEF_SLOW        ?= $(CHECK_RESPIN_PARASITICS)/slow_1p08V_125C.spef
RESPIN_SPEF_FAST        ?= $(CHECK_RESPIN_PARASITICS)/fast_1p32V_m40C.spef
RESPIN_SPARE_ODB        ?= $(CHECK_RESPIN_RESULTS)/6_final.odb
RESPIN_SPARE_MAP        ?= $(CHECK_LOGS)/spare_map_respin.csv
RESPIN_TOPMETAL2_GDS    ?= $(CHECK_RESPIN_RESULTS)/6_final_filled.gds

.PHONY: project-checks check-clock-tree check-scan-shift check-spares \
        check-topmetal2 check-layer-xor check-utilization \
        check-clock-tree-respin check-spares-respin check-topmetal2-respin \
        report-net-lengths report-port-slacks report-hold-census report-macro-slacks report-power pictures

# Each target keeps its log, and its last line is PASS or FAIL
project-checks: check-clock-tree check-scan-shift check-spares check-topmetal2 check-layer-xor check-utilization \
                check-clock-tree-respin check-spares-respin check-topmetal2-respin

# ------------------------------------------------------------------------------
# Clock tree, scan and spares
# ------------------------------------------------------------------------------

# Leave SPEF_SLOW and SPEF_FAST empty on a database before routing
check-clock-tree:
	@mkdir -p $(CHECK_LOGS)
	set -o pipefail; CLOCK_ODB=$(CLOCK_ODB) CLOCK_SDC=$(CLOCK_SDC) SPEF_SLOW=$(SPEF_SLOW) SPEF_FAST=$(SPEF_FAST) \
	    $(CHECK_OPENROAD) scripts/clock_tree.tcl 2>&1 | grep -v STA-1212 | tee $(CHECK_LOGS)/clock_tree.log

check-scan-shift:
	@mkdir -p $(CHECK_LOGS)
	set -o pipefail; bash scripts/scan_shift.sh $(SCAN_ODB) $(CHECK_LOGS)/scan | tee $(CHECK_LOGS)/scan_shift.log

check-spares:
	@mkdir -p $(CHECK_LOGS)
	set -o pipefail; SPARE_ODB=$(SPARE_ODB) SPARE_MAP=$(SPARE_MAP) \
	    $(CHECK_OPENROAD) scripts/spare_reach.tcl 2>&1 | tee $(CHECK_LOGS)/spare_reach.log

check-clock-tree-respin:
	@mkdir -p $(CHECK_LOGS)
	set -o pipefail; CLOCK_ODB=$(RESPIN_CLOCK_ODB) CLOCK_SDC=$(RESPIN_CLOCK_SDC) \
	    SPEF_SLOW=$(RESPIN_SPEF_SLOW) SPEF_FAST=$(RESPIN_SPEF_FAST) \
	    $(CHECK_OPENROAD) scripts/clock_tree.tcl 2>&1 | grep -v STA-1212 | tee $(CHECK_LOGS)/clock_tree_respin.log

check-spares-respin:
	@mkdir -p $(CHECK_LOGS)
	set -o pipefail; SPARE_ODB=$(RESPIN_SPARE_ODB) SPARE_MAP=$(RESPIN_SPARE_MAP) \
	    $(CHECK_OPENROAD) scripts/spare_reach.tcl 2>&1 | tee $(CHECK_LOGS)/spare_reach_respin.log

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

check-topmetal2:
	@mkdir -p $(CHECK_LOGS)
	set -o pipefail; $(CHECK_PYTHON) scripts/no_topmetal2.py $(TOPMETAL2_GDS) 2>&1 | tee $(CHECK_LOGS)/no_topmetal2.log

check-topmetal2-respin:
	@mkdir -p $(CHECK_LOGS)
	set -o pipefail; $(CHECK_PYTHON) scripts/no_topmetal2.py $(RESPIN_TOPMETAL2_GDS) 2>&1 | tee $(CHECK_LOGS)/no_topmetal2_respin.log

check-layer-xor:
	@mkdir -p $(CHECK_LOGS)
	set -o pipefail; $(CHECK_PYTHON) scripts/layer_xor.py $(XOR_BASE_GDS) $(XOR_RESPIN_GDS) 2>&1 | tee $(CHECK_LOGS)/layer_xor.log

check-utilization:
	@mkdir -p $(CHECK_LOGS)
	set -o pipefail; UTILIZATION_ODB=$(UTILIZATION_ODB) UTILIZATION_TARGET=$(UTILIZATION_TARGET) \
	    $(CHECK_OPENROAD) scripts/utilization.tcl 2>&1 | tee $(CHECK_LOGS)/utilization.log

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Run on demand, outside project-checks
report-net-lengths:
	@mkdir -p $(CHECK_LOGS)
	set -o pipefail; LENGTH_ODB=$(LENGTH_ODB) LENGTH_GUIDE=$(LENGTH_GUIDE) LENGTH_REPORT=$(CHECK_LOGS)/net_lengths.rpt \
	    $(CHECK_OPENROAD) scripts/net_lengths.tcl 2>&1 | tee $(CHECK_LOGS)/net_lengths.log

report-port-slacks:
	@mkdir -p $(CHECK_LOGS)
	set -o pipefail; PORT_ODB=$(PORT_ODB) PORT_SDC=$(PORT_SDC) SPEF_SLOW=$(SPEF_SLOW) SPEF_FAST=$(SPEF_FAST) \
	    PORT_REPORT=$(CHECK_LOGS)/port_slacks.rpt \
	    $(CHECK_OPENROAD) scripts/port_slacks.tcl 2>&1 | tee $(CHECK_LOGS)/port_slacks.log

# Hold buffers by endpoint, once for each mode
report-hold-census:
	@mkdir -p $(CHECK_LOGS)
	set -o pipefail; for mode in func shift; do \
	    HOLD_ODB=$(CLOCK_ODB) HOLD_SDC=constraints/$$mode.sdc SPEF_SLOW=$(SPEF_SLOW) SPEF_FAST=$(SPEF_FAST) \
	        HOLD_REPORT=$(CHECK_LOGS)/hold_census_$$mode.rpt HOLD_TABLE=$(CHECK_LOGS)/hold_census_$$mode.tsv \
	        $(CHECK_OPENROAD) scripts/hold_census.tcl 2>&1 | tee $(CHECK_LOGS)/hold_census_$$mode.log || exit 1; \
	done

# Write and read setup slack and input hold slack of every SRAM port
report-macro-slacks:
	@mkdir -p $(CHECK_LOGS)
	set -o pipefail; MACRO_ODB=$(CLOCK_ODB) MACRO_SDC=constraints/func.sdc SPEF_SLOW=$(SPEF_SLOW) SPEF_FAST=$(SPEF_FAST) \
	    MACRO_REPORT=$(CHECK_LOGS)/macro_slacks.rpt \
	    $(CHECK_OPENROAD) scripts/macro_slacks.tcl 2>&1 | tee $(CHECK_LOGS)/macro_slacks.log

# Workload power by class, unit and clock origin, from the sign-off run's
# extraction and activity
POWER_SIGNOFF ?= build/signoff/oneida_rfi

report-power:
	@mkdir -p $(CHECK_LOGS)
	set -o pipefail; POWER_DB=$(CLOCK_ODB) POWER_SPEF=$(POWER_SIGNOFF)/parasitics/typ_1p20V_25C.spef \
	    POWER_ACTIVITY=$(POWER_SIGNOFF)/activity/activity.tcl POWER_REPORT=$(CHECK_LOGS)/power_stage.rpt \
	    POWER_INSTANCES=$(CHECK_LOGS)/power_instances.tsv \
	    $(CHECK_OPENROAD) scripts/power_stage.tcl 2>&1 | tee $(CHECK_LOGS)/power_stage.log
	$(CHECK_PYTHON) scripts/power_breakdown.py $(CHECK_LOGS)/power_instances.tsv \
	    --signoff $(POWER_SIGNOFF)/power/instances.tsv --activity $(POWER_SIGNOFF)/activity/activity.tcl \
	    > $(CHECK_LOGS)/power_breakdown.rpt

# ------------------------------------------------------------------------------
# Layout pictures
# ------------------------------------------------------------------------------

# make pictures PICTURE_RUN=<run> draws the placed, routed and clock views of
# a build into runs/. The GUI draws in full colour, and 256 colours keep each
# file near 1 MB.
PICTURE_PLACED_ODB ?= $(CHECK_RESULTS)/3_place.odb
PICTURE_ROUTED_ODB ?= $(CHECK_RESULTS)/6_final.odb
PICTURE_DIR        ?= runs
PICTURE_GUI        := QT_QPA_PLATFORM=offscreen openroad -threads 2 -no_init -no_splash -gui -exit

pictures:
	@test -n "$(PICTURE_RUN)" || { echo "pictures: set PICTURE_RUN to the run that made the build"; exit 1; }
	@mkdir -p $(CHECK_LOGS) $(PICTURE_DIR)
	set -o pipefail; for view in placed routed clock; do \
	    odb=$(PICTURE_ROUTED_ODB); [ $$view = placed ] && odb=$(PICTURE_PLACED_ODB); \
	    PICTURE_VIEW=$$view PICTURE_ODB=$$odb PICTURE_RUN=$(PICTURE_RUN) PICTURE_FILE=$(PICTURE_DIR)/layout_$$view.png \
	        PICTURE_SDC=$(CLOCK_SDC) PICTURE_SPEF=$(SPEF_SLOW) \
	        $(PICTURE_GUI) scripts/layout_pictures.tcl 2>&1 | grep -v STA-1212 || exit 1; \
	    convert $(PICTURE_DIR)/layout_$$view.png -colors 256 PNG8:$(PICTURE_DIR)/layout_$$view.png || exit 1; \
	done 2>&1 | tee $(CHECK_LOGS)/pictures.log
