# ==============================================================================
# before_detail_route.tcl  filler cells ahead of the detailed router
# ==============================================================================

# Fillers placed after routing can meet wires that the router ran through
# the gaps, so the rows are filled first. FILL_CELLS holds no decap cell.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
