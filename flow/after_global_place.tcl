# ==============================================================================
# after_global_place.tcl  clock gates, spare clusters, then scan chains
# ==============================================================================

# Gate copies and spares come first, so that the resizer buffers their nets
# and the chains take the spare flip-flops in
set here [file dirname [info script]]
source [file join $here clock_gates.tcl]
source [file join $here spares.tcl]
source [file join $here scan_stitch.tcl]
