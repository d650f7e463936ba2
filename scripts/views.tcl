# ==============================================================================
# views.tcl  Liberty views of the cells and SRAMs for the own timing scripts
# ==============================================================================

# Sourced by clock_tree.tcl, port_slacks.tcl, clock_wires.tcl and
# power_stage.tcl, each of
# which defines the procedure stop. The cell views are the flow's platform's,
# which the flow and sign-off time with; the kit's own copy is of another
# revision.

if {![info exists ::env(PDK_ROOT)] || $::env(PDK_ROOT) eq ""} {
    stop "PDK_ROOT is not set"
}
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set cell_libs $flow_home/platforms/ihp-sg13g2/lib
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set srams     {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set views     {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
    typ  {sg13g2_stdcell_typ_1p20V_25C  typ_1p20V_25C}
}

# The Liberty files of one corner, cells first, each of which must exist
proc view_files {corner} {
    if {![dict exists $::views $corner]} {
        stop "no views for corner $corner"
    }
    lassign [dict get $::views $corner] cell_view sram_view
    set files [list $::cell_libs/$cell_view.lib]
    foreach sram $::srams {
        lappend files $::sram_libs/${sram}_$sram_view.lib
    }
    foreach file $files {
        if {![file exists $file]} {
            stop "no Liberty file $file"
        }
    }
    return $files
}

# Every view of each corner, each corner a scene of its own
proc read_views {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach file [view_files $corner] {
            if {[catch {read_liberty -corner $corner $file} message]} {
                stop "read_liberty: $message"
            }
        }
    }
}
