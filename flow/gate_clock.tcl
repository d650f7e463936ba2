# ==============================================================================
# gate_clock.tcl  late clock gates move up the tree
# ==============================================================================
# The tree builder hangs each clock gate on the macro branch and builds the
# gated registers a tree of their own below it, so that the registers behind
# a large gate arrive after every free register. Leaf balancing would then
# delay most of the free leaves to meet them. Instead, a gate whose latest
# register arrives after the latest free register moves its clock input up
# past the buffer that drives it, one buffer at a time, while the net above
# stays within the fanout limit and its registers stay after the mean free
# register. A buffer left without a load is removed.

set block [ord::get_db_block]
set limit $::env(CLOCK_MAX_FANOUT)

proc gate_arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || ![string is double -strict $value]} {
        return ""
    }
    return $value
}

# Flip-flop clock pins below a gate output, through buffers and gates
proc gate_flops {net} {
    set pins {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                continue
            }
            if {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend pins [get_pins "[$inst getName]/CLK"]
                continue
            }
            foreach term [$inst getITerms] {
                if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                    lappend queue [$term getNet]
                }
            }
        }
    }
    return $pins
}

proc gate_latest {pins} {
    set latest -1e9
    foreach pin $pins {
        set value [gate_arrival $pin]
        if {$value ne ""} {
            set latest [expr {max($latest, $value)}]
        }
    }
    return $latest
}

# Free registers: clk flip-flops with no clock gate above them
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(CLOCK_GATE_CELLS)} {
        lappend gates $inst
    }
}
set gated [dict create]
foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} {
        continue
    }
    foreach pin [gate_flops $output] {
        dict set gated [get_full_name $pin] 1
    }
}
set free_latest -1e9
set free_total  0.0
set free_count  0
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
        continue
    }
    if {[dict exists $gated [get_full_name $pin]]} {
        continue
    }
    set value [gate_arrival $pin]
    if {$value eq ""} {
        continue
    }
    set free_latest [expr {max($free_latest, $value)}]
    set free_total  [expr {$free_total + $value}]
    incr free_count
}
if {$free_count == 0} {
    utl::error FLW 132 "gate_clock: no free register clock pins of clk"
}
set free_mean [expr {$free_total / $free_count}]
puts [format "gate_clock: free registers mean %.3f ns, latest %.3f ns" $free_mean $free_latest]

set moved   0
set steps   0
set removed 0
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} {
        continue
    }
    set pins [gate_flops $output]
    if {[llength $pins] == 0} {
        continue
    }
    set start  [gate_latest $pins]
    set latest $start
    set clock  [$gate findITerm CLK]
    while {$latest > $free_latest} {
        set net    [$clock getNet]
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq ""} {
            break
        }
        set buffer [$driver getInst]
        if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
            break
        }
        set input    [$buffer findITerm A]
        set upstream [$input getNet]
        if {$upstream eq "NULL" || [llength [$upstream getITerms]] > $limit} {
            break
        }

        # The buffer's own delay is what the move takes off
        set stage [expr {[gate_arrival [get_pins "[$buffer getName]/X"]] - [gate_arrival [get_pins "[$buffer getName]/A"]]}]
        if {$latest - $stage < $free_mean} {
            break
        }
        $clock disconnect
        $clock connect $upstream
        incr steps
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            $driver disconnect
            $input disconnect
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            incr removed
        }
        estimate_parasitics -placement
        set latest [gate_latest $pins]
    }
    if {$latest < $start - 0.001} {
        incr moved
        puts [format "gate_clock: %s latest register from %.3f to %.3f ns" [$gate getName] $start $latest]
    }
}
estimate_parasitics -placement
puts "gate_clock: $moved clock gates moved up by $steps buffers, $removed buffers removed"
