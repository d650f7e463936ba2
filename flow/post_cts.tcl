# ==============================================================================
# post_cts.tcl  port budgets on the built tree, then timing repair
# ==============================================================================

source [file join [file dirname [info script]] clock_rows.tcl]
source [file join [file dirname [info script]] clock_leaf_size.tcl]
source [file join [file dirname [info script]] clock_fanout.tcl]
source [file join [file dirname [info script]] clock_leaves.tcl]
source [file join [file dirname [info script]] clock_trunk_size.tcl]
source [file join [file dirname [info script]] clock_leaf_fill.tcl]

# The port budgets count from the mean clock arrival at the registers, which
# exists only now. Read the constraints again so that they take it, then
# repair setup and hold against them.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
estimate_parasitics -placement

source [file join [file dirname [info script]] macro_clock.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] scan_order.tcl]

# Setup first, then hold, then setup again for what the hold buffers took.
# Done in one pass, the hold buffers of the macro inputs undid the setup
# repair of the same paths (run 12).
repair_timing_helper -setup
repair_timing_helper -hold
repair_timing_helper -setup

detailed_placement
check_placement -verbose
estimate_parasitics -placement
