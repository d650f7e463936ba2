# ==============================================================================
# clock_rows.tcl  clock tree buffers moved to the side of the tile row they serve
# ==============================================================================
# Metal1 to Metal4 are blocked over the SRAMs and Metal5 runs along them, so a
# net whose pins lie south and north of one SRAM is routed round it, through a
# channel between the SRAMs or along the core edge. Placement estimates take
# the straight line. The tree builder places its buffers without seeing the
# rows, and its legalization then puts a buffer on whichever side of an SRAM
# is nearer: delaybuf_124_clk of runs R9 and R11 stood south of u_tile_ram1
# while the buffer that drives it and all five of its loads stood north of
# it, so that both its nets crossed the row (0.24 and 0.30 pF extracted in
# R11, against 0.085 pF for the first in R9, with the same pins).
#
# Here each buffer of the tree that stands on the other side of an SRAM from
# its driver and from every one of its loads moves to the middle of those
# pins, where neither of its nets crosses that SRAM. Where only some of its
# loads stand on the driver's side, a copy of the buffer there takes them,
# so that only the net from the driver to the buffer crosses. The detailed
# placement at the end of the tree stage legalizes both. The procedures also serve
# clock_leaf_size.tcl, which keeps the builder's cell on leaves whose input
# net crosses a row.

# SRAM outlines in database units: x0 x1 y0 y1
proc clock_rows_macros {block} {
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
    }
    return $boxes
}

# Centre of an instance terminal, or of its instance where it has no shapes
proc clock_rows_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# Side of an SRAM that a point is on: -1 south, 1 north, 0 beside it or
# within its y span
proc clock_rows_side {macro point} {
    lassign $macro x0 x1 y0 y1
    lassign $point x y
    if {$x < $x0 || $x > $x1} {
        return 0
    }
    if {$y < $y0} {
        return -1
    }
    if {$y > $y1} {
        return 1
    }
    return 0
}

# 1 where some SRAM has pins of the net both south and north of it
proc clock_rows_crosses {macros net} {
    set points {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] isPlaced]} {
            lappend points [clock_rows_point $iterm]
        }
    }
    foreach macro $macros {
        set south 0
        set north 0
        foreach point $points {
            set side [clock_rows_side $macro $point]
            if {$side < 0} { incr south }
            if {$side > 0} { incr north }
        }
        if {$south && $north} {
            return 1
        }
    }
    return 0
}

# Clock input and output terminals of a tree buffer, or NULL
proc clock_rows_terms {inst} {
    set input  NULL
    set output NULL
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set input $iterm
        } elseif {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    return [list $input $output]
}

# Location that centres an instance on the mean of points, or "" where the
# instance would then overlap an SRAM
proc clock_rows_centre {macros inst points} {
    set sx 0
    set sy 0
    foreach point $points {
        lassign $point x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set box [$inst getBBox]
    set w [expr {[$box xMax] - [$box xMin]}]
    set h [expr {[$box yMax] - [$box yMin]}]
    set x [expr {round($sx / double([llength $points])) - $w / 2}]
    set y [expr {round($sy / double([llength $points])) - $h / 2}]
    foreach macro $macros {
        lassign $macro x0 x1 y0 y1
        if {$x + $w > $x0 && $x < $x1 && $y + $h > $y0 && $y < $y1} {
            return ""
        }
    }
    return [list $x $y]
}

# Moves or splits the tree's buffers; returns the names changed
proc clock_rows_move {block} {
    set macros [clock_rows_macros $block]
    set dbu    [$block getDbUnitsPerMicron]
    set limit  $::env(CLOCK_MAX_FANOUT)
    set changed {}
    set buffers {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {([string match clkbuf_* $name] || [string match delaybuf_* $name]) && [$inst getPlacementStatus] eq "PLACED"} {
            lappend buffers $inst
        }
    }
    foreach inst $buffers {
        set name [$inst getName]
        lassign [clock_rows_terms $inst] input output
        if {$input eq "NULL" || $output eq "NULL"} {
            continue
        }
        set driver ""
        foreach iterm [[$input getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [clock_rows_point $iterm]
            }
        }
        if {$driver eq ""} {
            continue
        }
        set here [clock_rows_point $output]
        foreach macro $macros {
            # The buffer on one side of the SRAM, its driver on the other
            set side [clock_rows_side $macro $here]
            if {$side == 0 || [clock_rows_side $macro $driver] != -$side} {
                continue
            }
            set near {}
            set far  {}
            foreach iterm [[$output getNet] getITerms] {
                if {$iterm eq $output} {
                    continue
                }
                if {[clock_rows_side $macro [clock_rows_point $iterm]] == -$side} {
                    lappend far $iterm
                } else {
                    lappend near $iterm
                }
            }
            if {[llength $far] == 0} {
                continue
            }
            set points [list $driver {*}[lmap iterm $far { clock_rows_point $iterm }]]
            if {[llength $near] == 0} {
                # Driver and every load across the row: the buffer moves there
                set place [clock_rows_centre $macros $inst $points]
                if {$place eq ""} {
                    continue
                }
                set from [$inst getLocation]
                $inst setLocation {*}$place
                puts [format "clock_rows: %s moved from (%.1f, %.1f) to (%.1f, %.1f) um" $name \
                          [expr {[lindex $from 0] / double($dbu)}] [expr {[lindex $from 1] / double($dbu)}] \
                          [expr {[lindex $place 0] / double($dbu)}] [expr {[lindex $place 1] / double($dbu)}]]
            } else {
                # Loads on both sides: a copy of the buffer beside the driver
                # takes the loads on the driver's side
                if {[llength [[$input getNet] getITerms]] >= $limit + 1} {
                    continue
                }
                set place [clock_rows_centre $macros $inst $points]
                if {$place eq ""} {
                    continue
                }
                set copy [odb::dbInst_create $block [$inst getMaster] ${name}_row]
                $copy setLocation {*}$place
                $copy setPlacementStatus PLACED
                set net [odb::dbNet_create $block clknet_${name}_row]
                $net setSigType CLOCK
                foreach iterm [$copy getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] in {POWER GROUND}} {
                        continue
                    }
                    if {[$mterm getIoType] eq "INPUT"} {
                        $iterm connect [$input getNet]
                    } elseif {[$mterm getIoType] eq "OUTPUT"} {
                        $iterm connect $net
                    }
                }
                foreach iterm $far {
                    $iterm disconnect
                    $iterm connect $net
                }
                puts [format "clock_rows: %s copied to (%.1f, %.1f) um for %d of its %d loads" $name \
                          [expr {[lindex $place 0] / double($dbu)}] [expr {[lindex $place 1] / double($dbu)}] \
                          [llength $far] [expr {[llength $far] + [llength $near]}]]
            }
            lappend changed $name
            break
        }
    }
    if {[llength $changed] > 0} {
        global_connect
    }
    return $changed
}

# Sourced with ::clock_rows_procs_only set, the file only defines its
# procedures (flow/clock_pins.tcl)
if {![info exists ::clock_rows_procs_only]} {
    set ::clock_rows_changed [clock_rows_move [ord::get_db_block]]
    puts "clock_rows: [llength $::clock_rows_changed] tree buffers moved or copied to the side of the rows they serve"
}
