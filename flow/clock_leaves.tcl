# ==============================================================================
# clock_leaves.tcl  flip-flops left on a branch of the tree go to a leaf
# ==============================================================================

# The tree builder leaves some flip-flops on the nets of its last branch
# level, between the branch buffers and the leaf buffers. Run R3 had 215 of
# them on 137 such nets (99 spares). They arrive one buffer earlier than the
# flip-flops on the leaves, and a branch net spans several hundred um, so
# that a spare at its end had a clock slew of 431 ps at typical against
# 150 ps. Each such flip-flop is moved to the nearest leaf net below the same
# branch that has room under the fanout limit. A leaf lies below the branch,
# so it is on the same clock and behind the same clock gates.
set block [ord::get_db_block]
set limit $::env(CLOCK_MAX_FANOUT)

proc clock_leaves_tree_buffer {inst} {
    return [string match clkbuf_* [$inst getName]]
}

proc clock_leaves_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Tree buffers that a net drives
proc clock_leaves_buffers {net} {
    set buffers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [clock_leaves_tree_buffer [$iterm getInst]]} {
            lappend buffers [$iterm getInst]
        }
    }
    return $buffers
}

# Flip-flop clock pins on a net
proc clock_leaves_flops {net} {
    set flops {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock] &&
            [[$iterm getMTerm] getName] eq "CLK"} {
            lappend flops $iterm
        }
    }
    return $flops
}

proc clock_leaves_sinks {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

# Leaf nets below a branch net, with their drivers
proc clock_leaves_below {net} {
    set leaves {}
    set queue [clock_leaves_buffers $net]
    while {[llength $queue] > 0} {
        set inst  [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set out   [clock_leaves_output_net $inst]
        if {$out eq "NULL"} { continue }
        set below [clock_leaves_buffers $out]
        if {[llength $below] == 0} {
            lappend leaves [list $out $inst]
        } else {
            lappend queue {*}$below
        }
    }
    return $leaves
}

proc clock_leaves_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set moved  0
set stayed 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} { continue }
    if {[llength [clock_leaves_buffers $net]] == 0} { continue }
    set flops [clock_leaves_flops $net]
    if {[llength $flops] == 0} { continue }
    set leaves [clock_leaves_below $net]
    foreach iterm $flops {
        lassign [clock_leaves_centre [$iterm getInst]] x y
        set best {}
        set best_distance {}
        foreach leaf $leaves {
            lassign $leaf leaf_net driver
            if {[clock_leaves_sinks $leaf_net] >= $limit} { continue }
            lassign [clock_leaves_centre $driver] dx dy
            set distance [expr {abs($dx - $x) + abs($dy - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $leaf_net
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            incr stayed
            continue
        }
        $iterm disconnect
        $iterm connect $best
        incr moved
    }
}
puts "clock_leaves: $moved flip-flops moved from branch nets to leaf nets, $stayed left without a leaf with room"
