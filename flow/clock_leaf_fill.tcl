# ==============================================================================
# clock_leaf_fill.tcl  single flip-flop leaves merged into sibling leaves
# ==============================================================================

# The tree builder's clustering leaves many small leaves (251 of the 956
# leaves of release 1.3's tree drive one pin), and each leaf buffer switches
# in every cycle whatever it drives. The flip-flops of a leaf of up to
# CLOCK_FILL_PINS move together to the nearest larger sibling leaf, driven
# from the same net, that has room for them under the fanout limit, lies
# within CLOCK_FILL_RADIUS um of each and whose flip-flops arrive within
# CLOCK_FILL_DELAY of theirs, and the emptied leaf buffer goes. A sibling
# is behind the same clock gates, so the flip-flops stay on their clock.
set block  [ord::get_db_block]
set limit  $::env(CLOCK_MAX_FANOUT)
set radius [expr {$::env(CLOCK_FILL_RADIUS) * [$block getDbUnitsPerMicron]}]
set window $::env(CLOCK_FILL_DELAY)

proc clock_fill_flops {net} {
    set flops {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || ![$master isSequential] || [$master findMTerm Q] eq "NULL" || [[$iterm getMTerm] getName] ne "CLK"} {
            return ""
        }
        lappend flops $iterm
    }
    return $flops
}

proc clock_fill_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Arrivals are read once, before any move, since a moved pin leaves its
# new net without an estimate
proc clock_fill_arrival {iterm} {
    set name [[$iterm getInst] getName]
    if {![dict exists $::clock_fill_arrivals $name]} {
        dict set ::clock_fill_arrivals $name [get_property [get_pins "$name/CLK"] arrival_max_rise]
    }
    return [dict get $::clock_fill_arrivals $name]
}

# Leaf buffers by the net that drives them
set ::clock_fill_arrivals [dict create]
set leaves [dict create]
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [string match clkbuf_0_* [$inst getName]]} {
        continue
    }
    set output [[$inst findITerm X] getNet]
    set input [[$inst findITerm A] getNet]
    if {$output eq "NULL" || $input eq "NULL"} {
        continue
    }
    set flops [clock_fill_flops $output]
    if {[llength $flops] == 0 || $flops eq ""} {
        continue
    }
    dict lappend leaves [$input getName] [list $inst $output]
    foreach flop $flops {
        clock_fill_arrival $flop
    }
}

set macros [clock_rows_macros $block]
set merged 0
set small 0
set moved 0
set gone [dict create]
dict for {parent siblings} $leaves {
    foreach leaf $siblings {
        lassign $leaf inst output
        if {[dict exists $gone [$inst getName]]} {
            continue
        }
        set flops [clock_fill_flops $output]
        if {[llength $flops] == 0 || [llength $flops] > $::env(CLOCK_FILL_PINS)} {
            continue
        }
        incr small
        set best ""
        set distance ""
        foreach other $siblings {
            lassign $other other_inst other_net
            if {$other_inst eq $inst || [dict exists $gone [$other_inst getName]]} {
                continue
            }
            set loads [clock_fill_flops $other_net]
            if {$loads eq "" || [llength $loads] + [llength $flops] > $limit || [llength $loads] <= [llength $flops]} {
                continue
            }
            lassign [clock_fill_centre $other_inst] bx by
            set far 0
            set total 0
            foreach flop $flops {
                lassign [clock_fill_centre [$flop getInst]] x y
                set d [expr {abs($bx - $x) + abs($by - $y)}]
                set far [expr {$far || $d > $radius}]
                incr total $d
                foreach load $loads {
                    if {abs([clock_fill_arrival $load] - [clock_fill_arrival $flop]) > $window} {
                        set far 1
                    }
                }
            }
            if {!$far && ($distance eq "" || $total < $distance)} {
                set best $other_net
                set distance $total
            }
        }
        if {$best eq ""} {
            continue
        }
        foreach flop $flops {
            $flop disconnect
            $flop connect $best
        }
        if {[clock_rows_crosses $macros $best]} {
            foreach flop $flops {
                $flop disconnect
                $flop connect $output
            }
            continue
        }
        dict set gone [$inst getName] 1
        [$inst findITerm A] disconnect
        [$inst findITerm X] disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr merged
        incr moved [llength $flops]
    }
}
estimate_parasitics -placement
puts "clock_leaf_fill: $merged of $small leaves of at most $::env(CLOCK_FILL_PINS) flip-flops merged into a sibling leaf, $moved flip-flops moved"
