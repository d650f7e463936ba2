# ==============================================================================
# floorplan.tcl  macro arrangement, channels and pins
# ==============================================================================

set block [ord::get_db_block]
set halo  $::env(MACRO_HALO)

set core    [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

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

# ------------------------------------------------------------------------------
# Macro rows
# ------------------------------------------------------------------------------

set fft_a  [find_macro u_fft.u_delay_ram64]
set fft_b  [find_macro u_fft.u_delay_ram128]
set framer [find_macro u_input.u_frame_ram]
set ola    [find_macro u_ola.u_ola_ram]

# Tile slot s is a row: its statistics macro at the west end, then its two
# tile macros
set tile_rows {}
for {set s 0} {$s < 4} {incr s} {
    lappend tile_rows [list [find_macro u_detect.u_stat_ram$s] \
                            [find_macro u_tile.u_tile_ram[expr {2 * $s}]] \
                            [find_macro u_tile.u_tile_ram[expr {2 * $s + 1}]]]
}

set fft_height   [macro_height $fft_a]
set tile_height  [macro_height [lindex $tile_rows 0 1]]
set south_height [expr {max([macro_height $framer], [macro_height $ola])}]

# Bands between the macro rows share what the macros leave of the core
# height. Rows 2 and 3 stand back to back, one halo each apart.
set free [expr {$core_y1 - $core_y0 - $fft_height - 4 * $tile_height - $south_height - 2 * $halo}]
set fft_band   [expr {0.34 * $free}]
set street     [expr {0.22 * $free}]
set south_band [expr {0.22 * $free}]

if {$street < $::env(MIN_STREET)} {
    utl::error FLW 102 "floorplan: tile streets of [format %.1f $street] um, below $::env(MIN_STREET) um"
}

# FFT macros in the north band, pins facing south. The delay 128 stage is
# the last, so its macro sits furthest east and the early stages to the west.
set y [expr {$core_y1 - $fft_height}]
place_at $fft_b [expr {$core_x1 - [macro_width $fft_b]}] $y R0
place_at $fft_a [expr {$core_x1 - [macro_width $fft_b] - 2 * $halo - [macro_width $fft_a]}] $y R0

# Tile rows, centred. Slots 0 and 2 face south and slots 1 and 3 north, so
# that each tile street has macro pins on both sides.
set row_width [expr {-2 * $halo}]
foreach inst [lindex $tile_rows 0] {
    set row_width [expr {$row_width + [macro_width $inst] + 2 * $halo}]
}
set row_x0 [expr {($core_x0 + $core_x1 - $row_width) / 2}]

set row_y [list \
    [expr {$core_y1 - $fft_height - $fft_band - $tile_height}] \
    [expr {$core_y1 - $fft_height - $fft_band - 2 * $tile_height - $street}] \
    [expr {$core_y1 - $fft_height - $fft_band - 3 * $tile_height - $street - 2 * $halo}] \
    [expr {$core_y0 + $south_height + $south_band}]]

foreach row $tile_rows y $row_y orientation {R0 MX R0 MX} {
    set x $row_x0
    foreach inst $row {
        place_at $inst $x $y $orientation
        set x [expr {$x + [macro_width $inst] + 2 * $halo}]
    }
}

# Framing and overlap-add macros in the south corners, pins facing north
place_at $framer $core_x0 $core_y0 MX
place_at $ola [expr {$core_x1 - [macro_width $ola]}] $core_y0 MX

puts [format "floorplan: FFT band %.1f um, streets %.1f um, south band %.1f um, tile rows %.1f of %.1f um" \
    $fft_band $street $south_band $row_width [expr {$core_x1 - $core_x0}]]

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
        if {max($gap_x, $gap_y) < 2 * $halo - 0.001} {
            utl::error FLW 104 "floorplan: [$inst getName] and [$other getName] are [format %.2f [expr {max($gap_x, $gap_y)}]] um apart"
        }
    }
}

# ------------------------------------------------------------------------------
# Narrow channels
# ------------------------------------------------------------------------------

# A channel narrower than a street between two macros, or between a macro
# and the core edge, would fill with logic that the router cannot leave.
# Such channels get a soft blockage beyond the halos.
set blockages 0
foreach inst $placed {
    lassign [outline $inst] ax0 ay0 ax1 ay1
    foreach other $placed {
        lassign [outline $other] bx0 by0 bx1 by1
        set gap_x [expr {$bx0 - $ax1}]
        set span_y0 [expr {max($ay0, $by0)}]
        set span_y1 [expr {min($ay1, $by1)}]
        if {$gap_x > 2 * $halo && $gap_x < $::env(MIN_STREET) && $span_y1 > $span_y0} {
            create_blockage -region [list [expr {$ax1 + $halo}] $span_y0 [expr {$bx0 - $halo}] $span_y1] -soft
            incr blockages
        }
        set gap_y [expr {$by0 - $ay1}]
        set span_x0 [expr {max($ax0, $bx0)}]
        set span_x1 [expr {min($ax1, $bx1)}]
        if {$gap_y > 2 * $halo && $gap_y < $::env(MIN_STREET) && $span_x1 > $span_x0} {
            create_blockage -region [list $span_x0 [expr {$ay1 + $halo}] $span_x1 [expr {$by0 - $halo}]] -soft
            incr blockages
        }
    }
    if {$ax0 - $core_x0 > $halo && $ax0 - $core_x0 < $::env(MIN_STREET)} {
        create_blockage -region [list $core_x0 $ay0 [expr {$ax0 - $halo}] $ay1] -soft
        incr blockages
    }
    if {$core_x1 - $ax1 > $halo && $core_x1 - $ax1 < $::env(MIN_STREET)} {
        create_blockage -region [list [expr {$ax1 + $halo}] $ay0 $core_x1 $ay1] -soft
        incr blockages
    }
}
puts "floorplan: $blockages soft blockages in narrow channels"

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
set west_start [expr {$core_y0 + [macro_height $framer] + 2 * $halo}]
place_pins_along $sample_in Metal3 west $west_start $pin_pitch_y

# Sample output on the east edge, just above the overlap-add macro
set sample_out [concat [bus out_data 32] out_valid out_line out_tile out_ready]
set east_start [expr {$core_y0 + [macro_height $ola] + 2 * $halo}]
place_pins_along $sample_out Metal3 east $east_start $pin_pitch_y

# South edge: clocks and resets at the centre, where the clock tree starts,
# the register port to their west and the test pins to their east
set centre [expr {($core_x0 + $core_x1) / 2}]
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
