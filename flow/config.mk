# ==============================================================================
# config.mk  OpenROAD-flow-scripts settings of oneida_rfi
# ==============================================================================

PROJECT_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS := $(PROJECT_HOME)/flow
SRAM_HOME    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export DESIGN_NAME  = oneida_rfi
export PLATFORM     = ihp-sg13g2
export FLOW_VARIANT ?= base
export NUM_CORES    = 8

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist \
        RM_IHPSG13_1P_256x64_c2_bm_bist \
        RM_IHPSG13_2P_256x32_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_HOME)/lef/$(sram).lef)
export ADDITIONAL_GDS  = $(foreach sram,$(SRAMS),$(SRAM_HOME)/gds/$(sram).gds)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(SRAM_HOME)/lib/$(sram)_slow_1p08V_125C.lib)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_HOME)/$(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_HOME)/lib/$(sram)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_HOME)/$(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_HOME)/lib/$(sram)_fast_1p32V_m55C.lib)

# Synthesis maps against the slow corner, where setup binds
export LIB_FILES = $(SLOW_LIB_FILES)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export VERILOG_FILES          ?= $(sort $(wildcard $(PROJECT_HOME)/rtl/*.v))
export SDC_FILE                = $(PROJECT_HOME)/constraints/func.sdc

# The flow reads func.sdc with the test inputs free and the test ports timed
# against their chain clocks, so that the chains and the scan enable get
# buffered and hold-fixed. Sign-off, the routed repair stages (SIGNOFF_MODE
# set) and the hand-off views (option cleared) read the functional mode.
export TIME_TEST_PORTS         = 1

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 400
export ABC_CLOCK_PERIOD_IN_PS  = 7350

# The default ABC script leaves slow logic on this kit
export ABC_AREA = 1

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Outline fixed at RTL freeze, where the PRE_FLOORPLAN hook computed it from
# 52% starting utilization of the flat netlist at an aspect ratio of 1.5. The
# hook keeps an outline that is set.
export DIE_AREA             = 0 0 2616.96 1753.92
export CORE_AREA            = 10.08 11.34 2606.88 1742.58
export STARTING_UTILIZATION = 52
export CORE_ASPECT          = 1.5
export MIN_CORE_WIDTH       = 2100
export DIE_MARGIN           = 10
export PRE_FLOORPLAN_TCL    = $(FLOW_SCRIPTS)/outline.tcl
export SCAN_FLOP_MAP        = sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
                              sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
                              sg13g2_dfrbp_1  sg13g2_sdfrbp_1  \
                              sg13g2_dfrbp_2  sg13g2_sdfrbp_2

export REMOVE_ABC_BUFFERS   = 1
export MAKE_TRACKS          = $(FLOW_SCRIPTS)/make_tracks.tcl
export FASTROUTE_TCL        = $(FLOW_SCRIPTS)/fastroute.tcl
export MIN_ROUTING_LAYER    = Metal2
export MAX_ROUTING_LAYER    = Metal5

# Flip-flops become scan flip-flops before the power grid goes in
export POST_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/scan_swap.tcl

export MACRO_HALO           = 20
export MACRO_PLACE_HALO     = $(MACRO_HALO) $(MACRO_HALO)
export MIN_STREET           = 180

# The tree, the repairs and the spares add about 15% to the scan netlist's
# cell area; the bands are sized for the grown area
export FLOORPLAN_GROWTH     = 1.15
export MACRO_PLACEMENT_TCL  = $(FLOW_SCRIPTS)/floorplan.tcl
export TAPCELL_TCL          = $(FLOW_SCRIPTS)/rows.tcl
export PDN_TCL              = $(FLOW_SCRIPTS)/pdn.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY         = 0.55
export GPL_TIMING_DRIVEN     = 1
export TNS_END_PERCENT       = 100
export SCAN_CHAINS_CLK       = 8
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/after_global_place.tcl

# The band regions fence their units in global placement, where a cell of no
# group finds no room. Port buffers therefore go in after global placement
# (in the hook above), and the timing-driven placer keeps none of its trial
# buffers.
export DONT_BUFFER_PORTS     = 1
export GPL_KEEP_OVERFLOW     = 0

# Clock gates get a copy for every group of their registers this far apart
export CLOCK_GATE_CELLS      = sg13g2_slgcp_1
export SPLIT_GATE_RADIUS     = 150

# Spare clusters of five cells. The tree and the repairs add about 29% to
# the instances after global placement (3% left 2.33% in run R2), so 3.5%
# then leaves about 2.7% at the end against 2.5%.
export SPARE_PERCENT         = 3.5
export SPARE_RADIUS          = 80

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------

# The kit's fanout limit of 8 binds the clock tree too. CTS_ARGS replaces
# every CTS_* setting, so the cluster size is repeated here. A buffer every
# 400 um, not 100, keeps the trunks short of stages, since a wire of that
# length on Metal4 adds less delay than a buffer. Clock gates cluster four
# at a time within 200 um, not across the die. Levels are balanced across
# the clock gates, which took the skew from 0.736 to 0.627 ns (run 13).
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -sink_clustering_size 8 \
                                -distance_between_buffers 400 \
                                -macro_clustering_size 4 \
                                -macro_clustering_max_diameter 200 \
                                -balance_levels
export CLOCK_MAX_FANOUT       = 8

# The tree builder's 956 leaves of sg13g2_buf_16 drew 22 mW of release 1.1's
# 175 mW, and its dummy loads 3 mW. After the tree each buffer that drives
# only flip-flops (the main tree's leaves and the last level below each
# clock gate) takes the smallest of these cells that delays its flip-flops
# by no more than 0.06 ns over sg13g2_buf_16, and the dummy loads go
# (flow/clock_leaf_size.tcl, run 28). Buffers on either side of a net that
# crosses a tile row keep their cell (flow/clock_rows.tcl). sg13g2_buf_4 has
# a quarter of the internal energy of sg13g2_buf_16.
export CLOCK_TREE_LEAF_CELLS  = sg13g2_buf_4 sg13g2_buf_8
export CLOCK_TREE_LEAF_DELAY  = 0.06

# Above the leaves, every sg13g2_buf_16 of the tree (roots, delay chains
# and branch levels) takes the smallest of these cells under which no
# register below its input net moves by more than CLOCK_TRUNK_DELAY at the
# slow corner on placement estimates (flow/clock_trunk_size.tcl). On the
# tree of release 1.3, tried alone, 488 of its 686 such buffers took a
# smaller cell at 0.04 ns.
export CLOCK_TRUNK_CELLS      = sg13g2_buf_4 sg13g2_buf_8
export CLOCK_TRUNK_DELAY      = 0.04

# A leaf of up to CLOCK_FILL_PINS flip-flops hands them to a larger sibling
# leaf within CLOCK_FILL_RADIUS um whose flip-flops arrive within
# CLOCK_FILL_DELAY ns of theirs, and its buffer goes
# (flow/clock_leaf_fill.tcl)
export CLOCK_FILL_PINS        = 3
export CLOCK_FILL_RADIUS      = 60
export CLOCK_FILL_DELAY       = 0.05

# Macro clock pins may lead the mean register arrival by this much (the
# specification allows 0.4 ns), which saves hold buffers at the SRAM inputs.
# Set on placement estimates: in run R2 a lead of 0.34 ns became 0.42 to
# 0.45 ns on the extracted wires, so the target keeps 0.12 ns for that and
# for the later leaf balancing, which moves the mean.
export MACRO_CLOCK_LEAD       = 0.22

# Leaf nets whose flip-flops arrive more than this before the latest
# flip-flop get one buffer in front of those flip-flops (0.6 ns skew limit)
export CLOCK_LEAF_SPREAD      = 0.45
export CLOCK_BALANCE_CELL     = sg13g2_buf_2

# On the built tree each scan chain is taken again leaf by leaf, from later
# to earlier leaves (flow/scan_order.tcl). The walk chooses among the next
# SCAN_ORDER_WINDOW leaves of the old order, and a shift path into a
# flip-flop clocked more than SCAN_ORDER_TOLERANCE after its launching one
# counts as late. On the tree of release 1.3 the order by location had
# 2,084 late links (1,758 hold buffers on scan data pins in the end); a
# window of three leaves left 250 for 134 mm more scan wire (2.3% of
# 5.8 m), two 371 for 118 mm.
export SCAN_ORDER_WINDOW      = 3
export SCAN_ORDER_TOLERANCE   = 0.02

# After the routed repair, a flip-flop clock pin whose slew at typical is over
# the limit of 150 ps on the extracted wires gets a leaf buffer of
# CLOCK_LEAF_CELL of its own beside its leaf's driver (flow/clock_pins.tcl).
# A margin would reach the leaves of the balance buffers, whose pins stand up
# to 147.5 ps in run R4, and move registers that are within the limit.
export CLOCK_PIN_SLEW         = 150
export CLOCK_LEAF_CELL        = sg13g2_buf_8
export CLOCK_BALANCE_STEP     = 0.15

# On the extracted tree, registers later than the earliest by more than
# CLOCK_TRIM_SKEW lose delay buffers above them in each round of the routed
# repair (flow/clock_trim.tcl). The figure is taken with the late derate, so
# 0.55 ns leaves about 0.08 ns of the 0.6 ns limit for the rerouted clock
# nets. A buffer whose own net spans more than CLOCK_TRIM_SPAN um stays,
# since its driver would take over a long wire.
export CLOCK_TRIM_SKEW        = 0.55
export CLOCK_TRIM_SPAN        = 150

# The routed repair stage balances the leaves again on the first extraction
# (CLOCK_LEAF_SPREAD_ROUTED): a leaf net whose flip-flops arrive more than
# this before the latest gets one buffer in front of them. At 0.5 ns it
# delayed 1,333 leaf nets of R2 and 2,130 of R3, nearly the whole tree, and
# the repair then worked against estimated clock wires (run 17). R13's
# spread lay in a thin upper tail behind tile-row crossings that the trim
# could not reach (0.634 ns at the end); at 0.58 ns, on a copy of R13's
# routed database (trial rr13), it delayed 92 leaf nets and the second
# extraction read 0.565 ns against R13's 0.632 ns (run record 28).
export CLOCK_LEAF_SPREAD_ROUTED = 0.58
# There, spare flip-flops are left out, and a leaf whose flip-flops span more
# than CLOCK_BALANCE_SPAN um gets CLOCK_LEAF_CELL beside its driver in place
# of CLOCK_BALANCE_CELL (flow/clock_balance.tcl).
export CLOCK_BALANCE_SPAN     = 150

# On the extracted tree, a macro clock pin with less lead than
# MACRO_CLOCK_LAG_MIN over the mean flip-flop arrival in either corner moves
# up its buffer chain while its lead stays within MACRO_CLOCK_LEAD_ROUTED
# (flow/macro_lag.tcl), and a pin that lags the mean counts as failing in the
# routed repair. Both are taken with the late derate of the functional
# mode. R13's u_tile/u_tile_ram2 lagged by 0.053 ns at slow and 0.072 ns
# at fast; 0.30 ns leaves 0.1 ns of the 0.4 ns limit for the rerouted net.
export MACRO_CLOCK_LAG_MIN      = 0.05
export MACRO_CLOCK_LEAD_ROUTED  = 0.30

# The detailed router detours nets that cross a tile row, since Metal1 to
# Metal4 are blocked over the macros and Metal5 runs along them. Repair
# keeps margins for the longer wires that it cannot see yet. The hold margin
# also covers the clock arrivals, which the extraction moves from the
# estimates: R9 still missed hold by 0.069 ns at fast before its routed
# repair, and at 0.05 ns the repair after global routing left 0.075 ns
# unmended (run 28).
export SETUP_SLACK_MARGIN     = 0.10
export HOLD_SLACK_MARGIN      = 0.10
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 20

# Repair waits for the port budgets on the built tree. SDC_FILE is gone by
# then, so the hook reads the constraints under a name of its own.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/post_cts.tcl
export PROJECT_SDC            = $(SDC_FILE)

# ------------------------------------------------------------------------------
# Routing and fill
# ------------------------------------------------------------------------------

# After the stock repair of the global route stage, every macro enable pin
# takes a diode, and so does every pin that the repair left within this
# many percent of a ratio limit (flow/antenna_diodes.tcl)
export ANTENNA_DIODE_CELL   = sg13g2_antennanp
export ANTENNA_RATIO_MARGIN = 10
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/antenna_diodes.tcl

# Global routing takes more of Metal4 and Metal5 than the floorplan's
# settings give placement (flow/route_layers.tcl)
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_layers.tcl

# Filler cells go in after detailed routing, since the router's antenna
# repair needs free sites for its diodes. No decap cells.
export FILL_CELLS           = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Repair on the routed wires (flow/route_repair.tcl): rounds of extraction,
# repair and incremental routing, 10 to 25 minutes each on 8 threads. The
# stage ends early when nothing is left, and otherwise after the last round
# on the best database that a round timed. With the clock trim, R6's base
# still missed setup by 1.09 ns after two rounds (run record 25), and R13
# met it in its fourth (run record 28), so five are allowed.
export ROUTE_REPAIR_ROUNDS  = 5

# New buffers of the routed repair carry placement estimates until the next
# extraction, so that design and setup repair there take no buffer weaker
# than sg13g2_buf_4 (flow/route_repair.tcl). Trial rr13 ran with it; alone,
# on R12's routed database (rr12), its first round ended at -0.611 ns on 44
# endpoints against R12's -0.508 ns on 3 (run record 28). With those two
# barred, design repair took the kit's delay cells as its smallest buffers:
# R14's first round put 36 sg13g2_dlygate4sd3_1 on fanout nets, one of them
# driving 0.291 pF of u_tile/read_half's tree with a 1.84 ns edge (setup
# -1.274 ns on the next extraction). They are barred too, and allowed again
# for hold repair.
export ROUTE_REPAIR_DONT_USE = sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1

# Macro output nets over this load (pF) at slow count as failing in the
# routed repair and get a buffer beside the pin: the SRAM views allow
# 0.064 pF, and sign-off read 64.82 fF on a pin that R13's routed repair
# had left under the limit (flow/route_repair.tcl, run record 28)
export ROUTE_REPAIR_MACRO_CAP = 0.060

# Other nets whose driver is loaded beyond this fraction of its limit at slow
# count as failing in the routed repair and get a buffer beside the driver:
# sign-off read 300.59 fF against 300 fF on u_detect/step_m3[7] Q after R18's
# routed repair had found no miss (flow/route_repair.tcl)
export ROUTE_REPAIR_CAP_NEAR = 0.95

# Setup and hold endpoints under this slack (ns) count as failing in the
# routed repair: the specification's margin of 0.010 ns, and as much again
# for the difference between the flow's extraction and sign-off's
export ROUTE_REPAIR_SLACK_TARGET = 0.020

# Rounds of the routed repair after the clock pin stage (flow/flow.mk). It
# ends at once when that stage left nothing failing.
export CLOCK_PIN_REPAIR_ROUNDS = 2

# Metal fill on Metal1 to TopMetal1 (flow/fill.json, given in flow.mk). The
# top level owns TopMetal2.
export USE_FILL             = 1

export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/spare_map.tcl
