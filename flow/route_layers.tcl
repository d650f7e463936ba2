# ==============================================================================
# route_layers.tcl  upper-layer capacity for global routing
# ==============================================================================

# Global routing holds back 5% of Metal4 and Metal5. The SRAM supply bars
# already take the Metal4 tracks beside the FFT band, so a larger reserve
# leaves that band short of tracks while the block as a whole uses about 12%
# of Metal4. Placement keeps the floorplan's settings and is not affected.
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05
