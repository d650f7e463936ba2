# ==============================================================================
# outline.tcl  die and core from the starting utilization
# ==============================================================================

# An outline fixed in the settings wins. Otherwise the core follows from the
# scan-inserted cell area and the macro area at the starting utilization.
if {[env_var_exists_and_non_empty DIE_AREA] && [env_var_exists_and_non_empty CORE_AREA]} {
    return
}

# Cell and macro area
set block     [ord::get_db_block]
set scan_twin [dict create {*}$::env(SCAN_FLOP_MAP)]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[dict exists $scan_twin $name]} {
        set master [[ord::get_db] findMaster [dict get $scan_twin $name]]
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match sg13g2_buf_* $name]} {
        # Synthesis buffers are removed before the floorplan is sized
        set cell_area [expr {$cell_area + $area}]
    }
}

# Core size on the site grid
set site_width  0.48
set row_height  3.78
set core_area   [expr {($cell_area + $macro_area) * 100.0 / $::env(STARTING_UTILIZATION)}]
set core_width  [expr {max(sqrt($core_area * $::env(CORE_ASPECT)), $::env(MIN_CORE_WIDTH))}]
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_area / $core_width / $row_height) * $row_height}]

# Die with a margin for the pins
set margin_x [expr {ceil($::env(DIE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(DIE_MARGIN) / $row_height) * $row_height}]
set core_x1  [expr {$margin_x + $core_width}]
set core_y1  [expr {$margin_y + $core_height}]

set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y $core_x1 $core_y1]
set ::env(DIE_AREA)  [format "%.2f %.2f %.2f %.2f" 0 0 [expr {$core_x1 + $margin_x}] [expr {$core_y1 + $margin_y}]]

puts [format "outline: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um at %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts "outline: CORE_AREA $::env(CORE_AREA), DIE_AREA $::env(DIE_AREA)"
