# ==============================================================================
# after_global_place.tcl  clock gates, spare clusters, scan chains, port buffers
# ==============================================================================

# Gate copies and spares come first, so that the resizer buffers their nets
# and the chains take the spare flip-flops in
set here [file dirname [info script]]

# Band regions have done their work in global placement
set block [ord::get_db_block]
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

source [file join $here clock_gates.tcl]
source [file join $here spares.tcl]
source [file join $here scan_stitch.tcl]

# Port buffers, at the pins, now that cells may leave the bands. They go in
# after the scan stitch, which wires the scan ports, so that those ports get
# their buffers too (run R2 left 11 scan ports without one). The stitch
# connects pins in the database, behind the estimator's back, so the
# estimate is made again first (else EST-0104).
estimate_parasitics -placement
buffer_ports
