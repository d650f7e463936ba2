# ==============================================================================
# clock_trunk_size.tcl  tree roots, delay chains and branches sized to loads
# ==============================================================================

# After the leaves are resized, the tree builder's roots, delay chains and
# upper branch levels are still sg13g2_buf_16 (7.6 mW of release 1.3's
# roots and delay chains alone). A delay buffer drives the next one on a
# short net and a root or branch buffer drives two buffers, so most of them
# need no such drive. Each takes the smallest cell of CLOCK_TRUNK_CELLS
# under which no register below it moves by more than CLOCK_TRUNK_DELAY at
# the slow corner on placement estimates, as the leaves do in
# flow/clock_leaf_size.tcl, and a buffer on a net that crosses a tile row
# keeps its cell for the same reason.
set block  [ord::get_db_block]
set budget $::env(CLOCK_TRUNK_DELAY)
set cells  {}
foreach name $::env(CLOCK_TRUNK_CELLS) {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 181 "clock_trunk_size: no cell $name"
    }
    lappend cells $master
}

proc clock_trunk_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Register clock pins below a net, through buffers, inverters and gates
proc clock_trunk_registers {net} {
    set pins {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK" && [$master findMTerm Q] ne "NULL"} {
                lappend pins "[$inst getName]/CLK"
            } elseif {[[$iterm getMTerm] getName] in {A CLK}} {
                set output [clock_trunk_output $inst]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            }
        }
    }
    return $pins
}

proc clock_trunk_arrivals {pins} {
    set values {}
    foreach pin $pins {
        set value [get_property [get_pins $pin] arrival_max_rise]
        if {$value eq "" || ![string is double -strict $value]} {
            return ""
        }
        lappend values $value
    }
    return $values
}

# Largest move of any register against its arrival before
proc clock_trunk_shift {pins before} {
    set now [clock_trunk_arrivals $pins]
    if {$now eq ""} {
        return 1e9
    }
    set worst 0.0
    foreach old $before new $now {
        set worst [expr {max($worst, abs($new - $old))}]
    }
    return $worst
}

# ------------------------------------------------------------------------------
# Candidates
# ------------------------------------------------------------------------------

# Every sg13g2_buf_16 of the tree above the leaves: roots (clkbuf_0_*,
# clkbuf_regs_*), delay chains (delaybuf_*) and branch levels. A leaf that
# kept its cell drives a clock gate or a macro and stays. A smaller cell
# also loads the net above less, so each buffer is judged on the registers
# below its input net, its siblings' included.
# The fanout split and the leaf moves above left new nets without estimates
estimate_parasitics -placement
set macros [clock_rows_macros $block]
set open [dict create]
set crossing 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_* $name] && ![string match delaybuf_* $name]} {
        continue
    }
    if {[[$inst getMaster] getName] ne "sg13g2_buf_16" || [string match clkbuf_leaf_* $name]} {
        continue
    }
    set net [clock_trunk_output $inst]
    set input [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
        continue
    }
    if {[clock_rows_crosses $macros $net] || ($input ne "NULL" && [clock_rows_crosses $macros $input])} {
        incr crossing
        continue
    }
    set pins [clock_trunk_registers [expr {$input ne "NULL" ? $input : $net}]]
    set before [clock_trunk_arrivals $pins]
    if {[llength $pins] == 0 || $before eq ""} {
        continue
    }
    dict set open $name [list $inst [$inst getMaster] $pins $before]
}
puts "clock_trunk_size: [dict size $open] buffers open, $crossing behind a row crossing kept"

# ------------------------------------------------------------------------------
# Sizing
# ------------------------------------------------------------------------------

# A smaller cell changes the delay of its own stage and that of the buffer
# above, so each buffer is judged on the registers below its input net
# against their arrivals before this step. Buffers whose input nets lie in
# separate branches are swapped together, one estimate a round, and a
# buffer whose registers moved by more than the budget goes back and tries
# the next cell in a later round. A buffer judged later sees the moves
# already kept below it, so that they all stay within the budget together.
proc clock_trunk_driver_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK} && [$input getNet] ne "NULL"} {
                    return [$input getNet]
                }
            }
        }
    }
    return NULL
}

proc clock_trunk_ancestors {net} {
    set names {}
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [clock_trunk_driver_net $net]
        if {$net eq "NULL"} {
            break
        }
        lappend names [$net getName]
    }
    return $names
}

set judged $open
set queue {}
dict for {name entry} $open {
    lassign $entry inst original pins before
    set input [[$inst findITerm A] getNet]
    lappend queue [list $name [$input getName] [clock_trunk_ancestors $input] 0]
}
set sizes [dict create]
set rounds 0
while {[llength $queue] > 0} {
    incr rounds
    set roots [dict create]
    set above [dict create]
    set batch {}
    set waiting {}
    foreach item $queue {
        lassign $item name root ancestors step
        set free [expr {![dict exists $roots $root] && ![dict exists $above $root]}]
        foreach ancestor $ancestors {
            if {[dict exists $roots $ancestor]} {
                set free 0
            }
        }
        if {!$free} {
            lappend waiting $item
            continue
        }
        dict set roots $root 1
        foreach ancestor $ancestors {
            dict set above $ancestor 1
        }
        lappend batch $item
        [lindex [dict get $open $name] 0] swapMaster [lindex $cells $step]
    }
    estimate_parasitics -placement
    foreach item $batch {
        lassign $item name root ancestors step
        lassign [dict get $open $name] inst original pins before
        if {[clock_trunk_shift $pins $before] <= $budget} {
            dict incr sizes [[lindex $cells $step] getName]
        } elseif {$step + 1 < [llength $cells]} {
            $inst swapMaster $original
            lappend waiting [list $name $root $ancestors [expr {$step + 1}]]
        } else {
            $inst swapMaster $original
            dict incr sizes [$original getName]
        }
    }
    set queue $waiting
}
estimate_parasitics -placement

set worst 0.0
dict for {name entry} $judged {
    lassign $entry inst original pins before
    set worst [expr {max($worst, [clock_trunk_shift $pins $before])}]
}
puts [format "clock_trunk_size: trunk buffers %s in %d rounds, registers moved %.3f ns at most" $sizes $rounds $worst]
