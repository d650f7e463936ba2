# ==============================================================================
# floorplan.tcl  macro rows, bands, channels, regions and pins
# ==============================================================================

set block [ord::get_db_block]
set halo  $::env(MACRO_HALO)

set core    [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set core_w  [expr {$core_x1 - $core_x0}]

# Macros by instance name, whatever the hierarchy separator
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [string map {/ .} [$inst getName]] $inst
    }
}

proc find_macro {name} {
    upvar 1 macros macros
    if {![dict exists $macros $name.u_macro]} {
        utl::error FLW 101 "floorplan: no macro $name.u_macro in the netlist"
    }
    return [dict get $macros $name.u_macro]
}

proc macro_width {inst} {
    return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
    return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

# On the manufacturing grid. The macro pins miss the routing tracks
# whatever the offset, so the placer's track alignment is not used.
proc place_at {inst x y orientation} {
    set x [expr {round($x * 200) / 200.0}]
    set y [expr {round($y * 200) / 200.0}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

proc um {value} {
    return [ord::microns_to_dbu $value]
}

# ------------------------------------------------------------------------------
# Units and bands
# ------------------------------------------------------------------------------

# Each unit is placed in the band next to the macros it uses. Tile macros 0
# to 4 face the south tile street with the refill, 5 to 7 the north street
# with the detector and its statistics macros.
# ORFS sources this file inside a procedure, so what the procedures below
# share is global
set ::fft_units   {u_fft u_input u_ola u_sched u_regs u_clk_reset u_reg_reset}
set ::south_units {u_refill u_tile}
set ::north_units {u_detect u_tile/u_tile_ram5 u_tile/u_tile_ram6 u_tile/u_tile_ram7}

proc band_of {name} {
    foreach unit $::north_units {
        if {[string match $unit/* $name]} {
            return north
        }
    }
    foreach unit $::south_units {
        if {[string match $unit/* $name]} {
            return south
        }
    }
    foreach unit $::fft_units {
        if {[string match $unit/* $name]} {
            return fft
        }
    }
    return free
}

set band_area [dict create fft 0.0 south 0.0 north 0.0 free 0.0]
set band_insts [dict create fft {} south {} north {} free {}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set band [band_of [$inst getName]]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    dict set band_area $band [expr {[dict get $band_area $band] + $area}]
    dict lappend band_insts $band $inst
}

# ------------------------------------------------------------------------------
# Macro rows
# ------------------------------------------------------------------------------

set fft_a  [find_macro u_fft.u_delay_ram64]
set fft_b  [find_macro u_fft.u_delay_ram128]
set framer [find_macro u_input.u_frame_ram]
set ola    [find_macro u_ola.u_ola_ram]

set tiles {}
for {set t 0} {$t < 8} {incr t} {
    lappend tiles [find_macro u_tile.u_tile_ram$t]
}
set stats {}
for {set s 0} {$s < 4} {incr s} {
    lappend stats [find_macro u_detect.u_stat_ram$s]
}

set tile_w   [macro_width [lindex $tiles 0]]
set tile_h   [macro_height [lindex $tiles 0]]
set stat_w   [macro_width [lindex $stats 0]]
set stat_h   [macro_height [lindex $stats 0]]
set fft_w    [macro_width $fft_a]
set fft_h    [macro_height $fft_a]
set gap      [expr {2 * $halo}]

# Rows from south to north: FFT macros on the core edge, row 1 (tile macros
# facing the south street, the overlap-add macro facing the FFT band), rows
# 2 and 3 back to back between the streets, and the statistics macros on the
# north core edge.
set row1_h   [expr {max($tile_h, [macro_height $ola])}]
set pair_h   [expr {2 * $tile_h + $gap}]
set free_h   [expr {$core_y1 - $core_y0 - $fft_h - $row1_h - $pair_h - $stat_h}]

# One placement density for every band, from the cell area grown by the tree
# and repairs. A street is never lower than the minimum that its macro pins
# need for routing; the FFT band takes the rest.
set growth   $::env(FLOORPLAN_GROWTH)
set total    [expr {$growth * ([dict get $band_area fft] + [dict get $band_area south] + [dict get $band_area north] + [dict get $band_area free])}]
set density  [expr {$total / (($free_h - 6 * $halo) * $core_w)}]

proc street_height {area growth density width halo} {
    set height [expr {$growth * $area / ($density * $width) + 2 * $halo}]
    return [expr {max($height, $::env(MIN_STREET))}]
}

set south_h  [street_height [expr {[dict get $band_area south] + [dict get $band_area free]}] $growth $density $core_w $halo]
set north_h  [street_height [dict get $band_area north] $growth $density $core_w $halo]
set fft_band [expr {$free_h - $south_h - $north_h}]

# Row positions on the 3.78 um row grid, so that no row is split. The rows
# are set from the north core edge down and rounded south, so that each
# street keeps at least its height and the FFT band takes the rounding.
proc rows_below {y y0} {
    set row_pitch 3.78
    return [expr {$y0 + floor(($y - $y0) / $row_pitch + 1e-6) * $row_pitch}]
}

set stat_y [expr {$core_y1 - $stat_h}]
set row3_y [rows_below [expr {$stat_y - $north_h - $tile_h}] $core_y0]
set pair_y [expr {$row3_y - $gap - $tile_h}]
set row1_y [rows_below [expr {$pair_y - $south_h - $row1_h}] $core_y0]

# Vertical channels. Row 1 leaves the spine between tile macro 1 and the
# overlap-add macro, where the FFT output and the inverse input cross. The
# pair splits what its three tile macros leave of the core width into two
# equal channels, one on each side of its middle macro, since the read and
# write buses of tile macros 5 and 6 leave their pins at the middle of each
# macro and would otherwise all turn east to one spine.
set spine_x0      [expr {$core_x0 + 2 * $tile_w + $gap}]
set spine_row1_x1 [expr {$core_x1 - [macro_width $ola]}]
set pair_channel  [expr {($core_w - 3 * $tile_w) / 2}]
set west_x0       [expr {$core_x0 + $tile_w}]
set west_x1       [expr {$west_x0 + $pair_channel}]
set east_x0       [expr {$west_x1 + $tile_w}]
set east_x1       [expr {$core_x1 - $tile_w}]

# South core edge: framing macro in the west corner, FFT delay macros in the
# east, pins facing north. The delay 128 stage is the last, so its macro is
# furthest east, under the overlap-add macro.
place_at $framer $core_x0 $core_y0 MX
place_at $fft_b [expr {$core_x1 - $fft_w}] $core_y0 MX
place_at $fft_a [expr {$core_x1 - 2 * $fft_w - $gap}] $core_y0 MX

# Row 1: tile macros 0 and 1 at its top, facing the south street; the
# overlap-add macro in the east, facing the FFT band
set row1_tile_y [expr {$row1_y + $row1_h - $tile_h}]
place_at [lindex $tiles 0] $core_x0 $row1_tile_y MX
place_at [lindex $tiles 1] [expr {$core_x0 + $tile_w + $gap}] $row1_tile_y MX
place_at $ola [expr {$core_x1 - [macro_width $ola]}] $row1_y R0

# Rows 2 and 3, one tile macro between the two channels
set pair_x [list $core_x0 $west_x1 $east_x1]
foreach t {2 3 4} x $pair_x {
    place_at [lindex $tiles $t] $x $pair_y R0
}
foreach t {5 6 7} x $pair_x {
    place_at [lindex $tiles $t] $x $row3_y MX
}

# Statistics macros on the north core edge, east of the middle, so that the
# detector sits between them and the spine
for {set s 0} {$s < 4} {incr s} {
    set x [expr {$core_x1 - (4 - $s) * $stat_w - (3 - $s) * $gap}]
    place_at [lindex $stats $s] $x $stat_y R0
}

puts [format "floorplan: cells %.0f um2 (FFT band %.0f, south street %.0f, north street %.0f, other %.0f), density %.3f at growth %.2f" \
    [expr {$total / $growth}] [dict get $band_area fft] [dict get $band_area south] [dict get $band_area north] \
    [dict get $band_area free] $density $growth]
puts [format "floorplan: FFT band %.1f um, south street %.1f um, north street %.1f um" $fft_band $south_h $north_h]
puts [format "floorplan: row 1 at %.2f um, pair at %.2f um, statistics row at %.2f um" $row1_y $pair_y $stat_y]
puts [format "floorplan: spine %.1f to %.1f um through row 1, channels %.1f to %.1f and %.1f to %.1f um through the pair" \
    $spine_x0 $spine_row1_x1 $west_x0 $west_x1 $east_x0 $east_x1]

# ------------------------------------------------------------------------------
# Legality
# ------------------------------------------------------------------------------

proc outline {inst} {
    set box [$inst getBBox]
    return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                 [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

set placed [dict values $macros]
foreach inst $placed {
    lassign [outline $inst] x0 y0 x1 y1
    if {$x0 < $core_x0 - 0.001 || $y0 < $core_y0 - 0.001 || $x1 > $core_x1 + 0.001 || $y1 > $core_y1 + 0.001} {
        utl::error FLW 103 "floorplan: [$inst getName] lies outside the core"
    }
}

# Two macros closer than two halos overlap or break a halo
foreach inst $placed {
    lassign [outline $inst] ax0 ay0 ax1 ay1
    foreach other $placed {
        if {$other eq $inst} {
            continue
        }
        lassign [outline $other] bx0 by0 bx1 by1
        set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
        set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
        if {max($gap_x, $gap_y) < $gap - 0.001} {
            utl::error FLW 104 "floorplan: [$inst getName] and [$other getName] are [format %.2f [expr {max($gap_x, $gap_y)}]] um apart"
        }
    }
}

foreach {name height} [list "south street" $south_h "north street" $north_h "FFT band" $fft_band] {
    if {$height < $::env(MIN_STREET)} {
        utl::error FLW 102 "floorplan: $name of [format %.1f $height] um, below $::env(MIN_STREET) um"
    }
}

# ------------------------------------------------------------------------------
# Channels
# ------------------------------------------------------------------------------

# The channels carry wires only. Cells there would block the tracks that the
# crossing buses need, and the tile rows would cut their supply rails.
create_blockage -region [list [expr {$spine_x0 + $halo}] $row1_y [expr {$spine_row1_x1 - $halo}] [expr {$row1_y + $row1_h}]]
create_blockage -region [list [expr {$west_x0 + $halo}] $pair_y [expr {$west_x1 - $halo}] [expr {$pair_y + $pair_h}]]
create_blockage -region [list [expr {$east_x0 + $halo}] $pair_y [expr {$east_x1 - $halo}] [expr {$pair_y + $pair_h}]]

# The strips left of the statistics row and beside the framing macro are
# open core and stay placeable.

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------

# The FFT band is a region of its units: the global placer fences them in,
# and keeps every other cell out of the band. The streets get no region of
# their own, because a fence there spread the detector along the whole
# statistics row (run 11), and their units find their macros unaided. The
# few cells of the top level join the FFT band. The region stands two rows
# back from the core edge, where the port buffers go, and it is removed once
# global placement is done, so that tree, repair and spare cells can then go
# anywhere.
set inner_x0 [expr {$core_x0 + 16 * 0.48}]
set inner_x1 [expr {$core_x1 - 16 * 0.48}]
set inner_y0 [expr {$core_y0 + 2 * 3.78}]
set fft_top  [expr {$row1_y + $row1_h - $tile_h}]

set region [odb::dbRegion_create $block fft_band]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [um $inner_x0] [um $inner_y0] [um $inner_x1] [um $fft_top]
set group [odb::dbGroup_create $region fft_band]
foreach inst [concat [dict get $band_insts fft] [dict get $band_insts free]] {
    $group addInst $inst
}
puts [format "floorplan: region fft_band %.1f %.1f %.1f %.1f um, %d cells" \
    $inner_x0 $inner_y0 $inner_x1 $fft_top [llength [$group getInsts]]]

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Pins sit on routing tracks, six tracks apart
set pin_pitch_x 2.88
set pin_pitch_y 2.52

proc place_pins_along {names layer edge start pitch} {
    set position $start
    foreach name $names {
        if {$edge eq "west" || $edge eq "east"} {
            set x [expr {$edge eq "west" ? 0.0 : $::die_x1}]
            set location [list $x [expr {round($position / 0.42) * 0.42}]]
            set size {0.6 0.3}
        } else {
            set location [list [expr {round($position / 0.48) * 0.48}] 0.0]
            set size {0.3 0.6}
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
}

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

set ::die_x1 [ord::dbu_to_microns [[$block getDieArea] xMax]]

# Sample input on the west edge, just above the framing macro
set sample_in [concat [bus in_data 32] in_valid in_line in_tile in_ready]
set west_start [expr {$core_y0 + [macro_height $framer] + $gap}]
place_pins_along $sample_in Metal3 west $west_start $pin_pitch_y

# Sample output on the east edge, just under the overlap-add macro, whose
# pins face south
set sample_out [concat [bus out_data 32] out_valid out_line out_tile out_ready]
set east_start [expr {$row1_y - $gap - [llength $sample_out] * $pin_pitch_y}]
place_pins_along $sample_out Metal3 east $east_start $pin_pitch_y

# South edge between the framing and FFT macros: clocks and resets in the
# middle, where the clock tree starts, the register port to their west and
# the test pins to their east
lassign [outline $framer] - - framer_x1 -
lassign [outline $fft_a] fft_x0 - - -
set centre [expr {($framer_x1 + $fft_x0) / 2}]
set clocks {clk rst_n reg_clk reg_rst_n scan_en test_mode}
place_pins_along $clocks Metal2 south [expr {$centre - 2.5 * $pin_pitch_x}] $pin_pitch_x

set registers [concat reg_req reg_we [bus reg_addr 8] [bus reg_wdata 32] reg_ack [bus reg_rdata 32]]
set register_start [expr {$centre - 4 * $pin_pitch_x - [llength $registers] * $pin_pitch_x}]
place_pins_along $registers Metal2 south $register_start $pin_pitch_x

set test {}
for {set i 0} {$i < 9} {incr i} {
    lappend test "scan_in\[$i\]" "scan_out\[$i\]"
}
place_pins_along $test Metal2 south [expr {$centre + 5 * $pin_pitch_x}] $pin_pitch_x
