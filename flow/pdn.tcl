# ==============================================================================
# pdn.tcl  power grid of oneida_rfi
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# TopMetal1 straps run north to south and are the block's supply pins, so
# the top level's horizontal TopMetal2 straps can land on them anywhere. The
# rails join them by stacked vias. A Metal5 mesh in the core would land a
# second via array on the same straps next to those stacks (TopVia1
# spacing) and cross them with the other net on Metal5, so Metal5 carries the
# grid only over the macros.
define_pdn_grid -name rails -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid rails -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid rails -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.6

add_pdn_connect -grid rails -layers {Metal1 TopMetal1}

# ------------------------------------------------------------------------------
# SRAM grids
# ------------------------------------------------------------------------------

# The SRAM supplies are vertical Metal4 bars. VDD! covers only the lower
# 38.8 um (47.0 um on the two-port macro) and VDDARRAY! the rest, so the
# horizontal Metal5 straps repeat every 25 um to cross both bands in either
# orientation.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -orient {R0 MX} -halo $::env(MACRO_HALO) \
    -grid_over_boundary

add_pdn_stripe -grid sram -layer Metal5 -width 3.00 -pitch 25.0 -spacing 9.5 -offset 5.0

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
