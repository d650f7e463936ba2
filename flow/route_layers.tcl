# ==============================================================================
# route_layers.tcl  upper-layer capacity for global routing
# ==============================================================================

# The SRAM supply bars take Metal4 tracks beside the FFT band. With 15% of
# Metal4 and Metal5 held back as well, run R22's global route ended with 175
# overflowing gcells, 137 of them on Metal4, around stage 6 of the FFT and
# its 64-word delay memory, at 12% Metal4 use over the block. Holding back
# 5% routes that placement without overflow. The floorplan's settings, which
# placement reads, stay as they are.
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05
