# ==============================================================================
# scan_order.tcl  scan chains reordered by clock arrival
# ==============================================================================

# The chains were stitched by location before the tree existed, so about
# half of their shift paths run into a flip-flop clocked later than the one
# that launches them, and each of those took a hold buffer (1,818 of release
# 1.3's 4,156). On the built tree each chain keeps its flip-flops, its ends
# and its length, and its inner flip-flops are taken again in an order in
# which a shift path stays within one leaf or runs from a later leaf to an
# earlier one. The walk looks ahead over the next SCAN_ORDER_WINDOW leaves of
# the old order only, so a chain stays in its own region.
set block  [ord::get_db_block]
set window $::env(SCAN_ORDER_WINDOW)
set ::scan_order_tolerance $::env(SCAN_ORDER_TOLERANCE)
set micron [$block getDbUnitsPerMicron]

proc scan_order_is_buffer {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# Scan data pins and the scan_out gate reached from a net through buffers
proc scan_order_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {$pin eq "SCD" || [string match scan_out_gate* [$inst getName]]} {
            lappend found $iterm
        } elseif {[scan_order_is_buffer $inst] && ![string match clkbuf* [$inst getName]]} {
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[scan_order_loads $output]
            }
        }
    }
    return $found
}

proc scan_order_arrival {inst} {
    set value [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
    if {$value eq "" || ![string is double -strict $value]} {
        utl::error FLW 171 "scan_order: [$inst getName] has no clock arrival"
    }
    return $value
}

proc scan_order_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------------------
# Chains as stitched
# ------------------------------------------------------------------------------

set chains {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [scan_order_is_buffer [[lindex $loads 0] getInst]]} {
        set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
    }
    set chain {}
    while {1} {
        set ends [scan_order_loads $net]
        if {[llength $ends] != 1} {
            utl::error FLW 172 "scan_order: chain $index reaches [llength $ends] scan pins from [$net getName]"
        }
        set inst [[lindex $ends 0] getInst]
        if {[string match scan_out_gate* [$inst getName]]} {
            break
        }
        lappend chain $inst
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            utl::error FLW 173 "scan_order: [$inst getName] drives no net"
        }
    }
    lappend chains $chain
}

# ------------------------------------------------------------------------------
# New order
# ------------------------------------------------------------------------------

# A link is late when its capturing flip-flop is clocked more than the
# tolerance after the launching one
proc scan_order_links {chain} {
    set late 0
    set length 0
    set previous ""
    foreach inst $chain {
        if {$previous ne ""} {
            if {[scan_order_arrival $inst] - [scan_order_arrival $previous] > $::scan_order_tolerance} {
                incr late
            }
            lassign [scan_order_centre $previous] x0 y0
            lassign [scan_order_centre $inst] x1 y1
            incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        }
        set previous $inst
    }
    return [list $late $length]
}

# Leaves in the order of their first flip-flop on the chain. From the
# window of the next leaves, the walk takes the latest leaf that is not
# later than the last one taken (within the tolerance), or else the latest
# of the window, which starts a new run.
proc scan_order_chain {chain window} {
    set inner [lrange $chain 1 end-1]
    set leaves {}
    set members [dict create]
    set arrival [dict create]
    foreach inst $inner {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {![dict exists $members $leaf]} {
            lappend leaves $leaf
            dict set arrival $leaf [scan_order_arrival $inst]
        }
        dict lappend members $leaf $inst
        dict set arrival $leaf [expr {max([dict get $arrival $leaf], [scan_order_arrival $inst])}]
    }

    set order [list [lindex $chain 0]]
    set current [scan_order_arrival [lindex $chain 0]]
    while {[llength $leaves] > 0} {
        set best ""
        set latest ""
        foreach leaf [lrange $leaves 0 [expr {$window - 1}]] {
            set value [dict get $arrival $leaf]
            if {$value <= $current + $::scan_order_tolerance && ($best eq "" || $value > [dict get $arrival $best])} {
                set best $leaf
            }
            if {$latest eq "" || $value > [dict get $arrival $latest]} {
                set latest $leaf
            }
        }
        if {$best eq ""} {
            set best $latest
        }
        set position [lsearch -exact $leaves $best]
        set leaves [lreplace $leaves $position $position]

        # Within a leaf the arrivals differ by a few picoseconds, so the
        # nearest flip-flop comes next
        set rest [dict get $members $best]
        while {[llength $rest] > 0} {
            lassign [scan_order_centre [lindex $order end]] x0 y0
            set nearest 0
            set distance ""
            for {set k 0} {$k < [llength $rest]} {incr k} {
                lassign [scan_order_centre [lindex $rest $k]] x1 y1
                set d [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
                if {$distance eq "" || $d < $distance} {
                    set distance $d
                    set nearest $k
                }
            }
            lappend order [lindex $rest $nearest]
            set rest [lreplace $rest $nearest $nearest]
        }
        set current [dict get $arrival $best]
    }
    lappend order [lindex $chain end]
    return $order
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

# A buffer of placement repair that is left driving nothing goes
proc scan_order_prune {net} {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [lindex [$net getITerms] 0]
        set inst [$driver getInst]
        if {![scan_order_is_buffer $inst] || [string match clkbuf* [$inst getName]]} {
            return
        }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

set before_late 0
set before_length 0
set after_late 0
set after_length 0
set index 0
foreach chain $chains {
    lassign [scan_order_links $chain] old_late old_length
    incr before_late $old_late
    incr before_length $old_length

    set order [scan_order_chain $chain $window]
    if {[llength $order] != [llength $chain] || [lsort $order] ne [lsort $chain]} {
        utl::error FLW 174 "scan_order: chain $index lost or gained a flip-flop"
    }
    set previous [lindex $order 0]
    foreach inst [lrange $order 1 end] {
        set scan_data [$inst findITerm SCD]
        set old [$scan_data getNet]
        set new [[$previous findITerm Q] getNet]
        if {$old ne $new} {
            $scan_data disconnect
            $scan_data connect $new
            scan_order_prune $old
        }
        set previous $inst
    }

    lassign [scan_order_links $order] late length
    incr after_late $late
    incr after_length $length
    puts [format "scan_order: chain %d, %d flip-flops, late links %d to %d, %.0f to %.0f um" \
        $index [llength $chain] $old_late $late \
        [expr {$old_length / double($micron)}] [expr {$length / double($micron)}]]
    incr index
}
estimate_parasitics -placement
puts [format "scan_order: late links %d to %d (tolerance %.3f ns, window %d leaves), scan wire %.0f to %.0f um" \
    $before_late $after_late $::scan_order_tolerance $window [expr {$before_length / double($micron)}] [expr {$after_length / double($micron)}]]
