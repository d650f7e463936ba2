# ==============================================================================
# macro_clock.tcl  macro clock pins lead the registers
# ==============================================================================

# The tree builder balances each macro clock pin against the registers by
# delay buffers in front of it. An SRAM input needs about 0.9 ns of hold at
# the slow corner, so a balanced macro costs several hold buffers on every
# input, while an early macro clock also shortens the SRAM read path. Each
# macro clock pin therefore moves up the tree while its arrival stays within
# the allowed lead of the mean register arrival, and the buffers left without
# a load are removed.
set block [ord::get_db_block]
set lead  $::env(MACRO_CLOCK_LEAD)

proc pin_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

# Mean arrival over the flip-flop clock pins of clk
set total 0.0
set count 0
foreach pin [all_registers -clock clk -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
    }
    set arrival [pin_arrival $pin]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        continue
    }
    set total [expr {$total + $arrival}]
    incr count
}
if {$count == 0} {
    utl::error FLW 131 "macro_clock: no register clock pins of clk"
}
set mean   [expr {$total / $count}]
set target [expr {$mean - $lead}]

set moved   0
set removed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![string match *_CLK [[$iterm getMTerm] getName]]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
        set start [pin_arrival [get_pins $pin_name]]
        if {$start eq "" || [string is double -strict $start] == 0 || $start < 0} {
            continue
        }

        # Walk up the buffers that drive this pin. A buffer left with no
        # load goes; a net above may take the pin while it stays within the
        # kit's fanout limit.
        while {1} {
            set net [$iterm getNet]
            set driver [lindex [lmap term [$net getITerms] {
                if {[$term isOutputSignal]} {set term} else continue
            }] 0]
            if {$driver eq ""} {
                break
            }
            set buffer [$driver getInst]
            if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
                break
            }
            set input [$buffer findITerm A]
            set upstream [$input getNet]
            if {$upstream eq "NULL" || [llength [$upstream getITerms]] > $::env(CLOCK_MAX_FANOUT)} {
                break
            }
            set upstream_arrival [pin_arrival [get_pins "[$buffer getName]/A"]]
            if {$upstream_arrival < $target} {
                break
            }
            $iterm disconnect
            $iterm connect $upstream
            if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
                $driver disconnect
                $input disconnect
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $net
                incr removed
            }
        }
        set end [pin_arrival [get_pins $pin_name]]
        if {$end < $start - 0.001} {
            incr moved
        }
        puts [format "macro_clock: %s from %.3f to %.3f ns (mean register %.3f ns)" $pin_name $start $end $mean]
    }
}
estimate_parasitics -placement
puts "macro_clock: $moved macro clock pins moved up, $removed buffers removed, lead at most $lead ns"
