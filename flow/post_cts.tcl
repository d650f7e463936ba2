# ==============================================================================
# post_cts.tcl  port budgets on the built tree, then timing repair
# ==============================================================================

source [file join [file dirname [info script]] clock_fanout.tcl]

# The port budgets count from the mean clock arrival at the registers, which
# exists only now. Read the constraints again so that they take it, then
# repair setup and hold against them.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
