# ==============================================================================
# rows.tcl  placement rows around the macros
# ==============================================================================

# The kit needs no well taps or end caps. Rows stop one halo short of every
# macro, which keeps the halos free of cells.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
