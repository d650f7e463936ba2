# ==============================================================================
# clock_pins.tcl  leaf buffers for flip-flops far from their leaf, after routing
# ==============================================================================

# The clock pin slew limit of 150 ps binds at the typical corner. A flip-flop
# that the tree left far from its leaf buffer gets a slow edge over the leaf
# net's long wire: in run R4 a spare that the tree stage had moved to a leaf
# 235 um away kept 174.8 ps. This stage times the routed database at the
# typical corner on an extraction of its wires, and every flip-flop clock pin
# over CLOCK_PIN_SLEW (ps) gets a buffer of CLOCK_LEAF_CELL of its own, beside
# the leaf's driver. Only the new buffers move, and only the nets they touch
# are routed again.

set results $::env(RESULTS_DIR)
set objects $::env(OBJECTS_DIR)
set reports $::env(REPORTS_DIR)
set stage   5_5_clock_pins
set limit   [expr {$::env(CLOCK_PIN_SLEW) * 1e-3}]

set platform_libs [file join $::env(PLATFORM_DIR) lib]
read_liberty [file join $platform_libs sg13g2_stdcell_typ_1p20V_25C.lib]
foreach file $::env(SLOW_LIB_FILES) {
    # The SRAMs' typical views stand beside their slow ones
    if {[string match *sg13g2_sram* $file]} {
        read_liberty [string map {_slow_1p08V_125C.lib _typ_1p20V_25C.lib} $file]
    }
}
read_db $results/5_4_route_repair.odb
set block [ord::get_db_block]
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
source $::env(PLATFORM_DIR)/setRC.tcl

# Extraction at nominal, as sign-off takes the typical corner, on a copy of
# the database (flow/route_repair.tcl gives the reason)
set copy   [file join $objects clock_pins_rc.odb]
set script [file join $objects clock_pins_rc.tcl]
set spef   [file join $objects clock_pins_typ.spef]
write_db $copy
set file [open $script w]
puts $file [join [list "read_db $copy" \
                       "define_process_corner -ext_model_index 0 X" \
                       "extract_parasitics -ext_model_file $::env(RCX_RULES)" \
                       "write_spef $spef"] \n]
close $file
exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $script >@ stdout 2>@ stderr
read_spef $spef
# A net that the stage changes gets a placement estimate, every other keeps
# its extracted parasitics
est::set_parasitics_src placement

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc [file join [file dirname $::env(PROJECT_SDC)] func.sdc]
unset ::env(SIGNOFF_MODE)
foreach clock [all_clocks] { set_propagated_clock $clock }

# Flip-flop clock pins over the limit
set over {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} { continue }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $limit} {
        lappend over [list $pin $inst $slew]
    }
}
set report [open $reports/$stage.rpt w]
puts $report "clock_pins: [llength $over] flip-flop clock pins over [expr {$limit * 1e3}] ps at typical"

# Route guides from read_db are cleared before the buffers go in, as in the
# routed repair (flow/route_repair.tcl gives the fault); the global route
# below makes new ones
grt::clear_route_guides

set dbu     [$block getDbUnitsPerMicron]
set ::clock_rows_procs_only 1
source [file join [file dirname [info script]] clock_rows.tcl]
set macros  [clock_rows_macros $block]
set touched {}
set added   0
foreach entry $over {
    lassign $entry pin inst slew
    set iterm  [$inst findITerm CLK]
    set net    [$iterm getNet]
    set driver NULL
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set driver [$other getInst]
            set driver_iterm $other
        }
    }
    if {$driver eq "NULL"} { continue }
    # Beside the leaf's driver, unless a tile row lies between the driver
    # and the flip-flop: there the buffer goes beside the flip-flop, so that
    # the wire round the row carries the driver's edge to the buffer and
    # the buffer's own net is short. In run R13 five spare flip-flops across
    # a row from their leaf got buffers beside the driver, and on sign-off's
    # extraction spare_381_flop then had 317.7 ps where it had had 178.7 ps.
    set place $driver
    set driver_point [clock_rows_point $driver_iterm]
    set load_point [clock_rows_point $iterm]
    foreach macro $macros {
        set side [clock_rows_side $macro $driver_point]
        if {$side != 0 && [clock_rows_side $macro $load_point] == -$side} {
            set place $inst
            break
        }
    }
    set box [$place getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    dict set touched [$net getName] 1
    incr added
    insert_buffer -load_pins $pin -buffer_cell $::env(CLOCK_LEAF_CELL) -location [list $x $y] \
        -buffer_name clock_pin_$added -net_name clock_pin_net_$added
    dict set touched [[$iterm getNet] getName] 1
    puts $report [format "  %s  %.1f ps on %s, driven by %s, buffer beside %s" [$inst getName] [expr {$slew * 1e3}] \
                      [$net getName] [$driver getName] [expr {$place eq $driver ? "the driver" : "the flip-flop"}]]
}
puts $report "clock_pins: $added leaf buffers"
close $report
puts "clock_pins: $added flip-flops get a leaf buffer of their own"

if {$added > 0} {
    # Legalize only the new buffers
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![string match clock_pin_* [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement

    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -congestion_report_file $reports/${stage}_congestion.rpt
    set arguments [list -output_drc $reports/${stage}_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
                       -verbose 1 -drc_report_iter_step 5]
    detailed_route {*}$arguments
    set iterations 0
    while {[check_antennas] && $iterations < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
        repair_antennas
        detailed_route {*}$arguments
        incr iterations
    }
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $results/$stage.odb
file copy -force $results/5_4_route_repair.sdc $results/$stage.sdc
