# ==============================================================================
# rows.tcl  placement rows around the macros
# ==============================================================================

# The kit needs no well taps or end caps. Rows stop one halo short of every
# macro, which keeps the halos free of cells.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# The spine's hard blockages carry wires only. Rows there would draw rails
# and via stacks in the channel and draw spare clusters into it, so each row
# is split around every hard blockage.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    set box [$blockage getBBox]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax] ||
            [$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
            continue
        }
        set site    [$row getSite]
        set pitch   [$row getSpacing]
        lassign [$row getOrigin] x y
        set orient  [$row getOrient]
        set name    [$row getName]
        set sites_left  [expr {max(0, ([$box xMin] - $x) / $pitch)}]
        set right_x     [expr {$x + int(ceil(double([$box xMax] - $x) / $pitch)) * $pitch}]
        set sites_right [expr {max(0, ([$row_box xMax] - $right_x) / $pitch)}]
        odb::dbRow_destroy $row
        if {$sites_left > 0} {
            odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $sites_left $pitch
        }
        if {$sites_right > 0} {
            odb::dbRow_create $block ${name}_east $site $right_x $y $orient HORIZONTAL $sites_right $pitch
        }
    }
}
