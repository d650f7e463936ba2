# ==============================================================================
# macro_lag.tcl  macro clock pins that lag the registers on the extracted tree
# ==============================================================================

# The specification lets a macro clock pin lead the mean flip-flop arrival of
# clk by 0 to 0.4 ns. macro_clock.tcl places every macro clock pin in a window
# of 0 to MACRO_CLOCK_LEAD ahead of that mean on placement estimates, but the
# wire of a tile SRAM's clock is routed round the tile rows, and extracted it
# comes out later: in R13 u_tile/u_tile_ram2 lagged the mean by 0.053 ns at
# slow and 0.072 ns at fast, behind a net of 600 um from delaybuf_134_clk.
# Here, on the extracted arrivals of the functional mode at both corners, a
# macro clock pin whose lead is under MACRO_CLOCK_LAG_MIN in either corner
# moves up the chain of buffers that drives it, one buffer at a time, as
# macro_clock.tcl does, while its lead stays within MACRO_CLOCK_LEAD_ROUTED
# in both corners and the net above keeps within the tree's fanout limit. A
# buffer left without a load is removed. Each step is counted as the
# buffer's own delay in each corner, since the pin keeps its wire.
#
# Sourced inside route_repair.tcl with lag_apply 1 to change the tree, or 0
# to count the pins that lag (lead below zero) into lag_count. Sets
# lag_summary and lag_moves.

set lag_min     $::env(MACRO_CLOCK_LAG_MIN)
set lag_max     $::env(MACRO_CLOCK_LEAD_ROUTED)
set lag_fanout  $::env(CLOCK_MAX_FANOUT)
set lag_scenes  [lmap corner $::env(CORNERS) { set corner func_$corner }]
set lag_block   [ord::get_db_block]

# Latest rising clk arrival at a pin in a scene, in ns
proc lag_arrival {pin scene} {
    set best ""
    foreach vertex [$pin vertices] {
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\d+ (\S+) \^max (\S+) \^ \(clock} [$path tag] -> tag_scene clock_name]} { continue }
            if {$tag_scene ne $scene || $clock_name ne "clk"} { continue }
            set value [expr {[$path arrival] * 1e9}]
            if {$best eq "" || $value > $best} { set best $value }
        }
        $paths finish
    }
    return $best
}

proc lag_iterm_pin {iterm} {
    set name [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]
    return [get_pins $name/[[$iterm getMTerm] getName]]
}

# Mean late arrival of the flip-flop clock pins of clk in each scene, spares
# and macros aside, as scripts/clock_tree.tcl takes it
sta::find_timing_cmd 0
set lag_mean [dict create]
foreach scene $lag_scenes {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} { continue }
        set value [lag_arrival $pin $scene]
        if {$value eq ""} { continue }
        set total [expr {$total + $value}]
        incr count
    }
    if {$count == 0} {
        utl::error FLW 151 "macro_lag: no register clock pins of clk in $scene"
    }
    dict set lag_mean $scene [expr {$total / $count}]
}

# Lead of a macro clock pin in each scene
proc lag_leads {iterm} {
    set pin [lag_iterm_pin $iterm]
    set leads {}
    foreach scene $::lag_scenes {
        set value [lag_arrival $pin $scene]
        if {$value eq ""} {
            utl::error FLW 152 "macro_lag: [get_full_name $pin] has no clk arrival in $scene"
        }
        lappend leads [expr {[dict get $::lag_mean $scene] - $value}]
    }
    return $leads
}

# Every macro clock pin of clk, moved up where its lead is short. Kept in a
# procedure so that the names of route_repair.tcl stay as they are.
proc lag_walk {} {
    set ::lag_count 0
    set ::lag_moves {}
    set ::lag_removed 0
    set ::lag_worst ""
    foreach inst [$::lag_block getInsts] {
        if {![[$inst getMaster] isBlock]} { continue }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] ni {A_CLK B_CLK} || [$iterm getNet] eq "NULL"} { continue }
            set leads [lag_leads $iterm]
            set least [tcl::mathfunc::min {*}$leads]
            if {$::lag_worst eq "" || $least < $::lag_worst} { set ::lag_worst $least }
            if {$least < 0} { incr ::lag_count }
            if {!$::lag_apply || $least >= $::lag_min} { continue }

            # Walk up the buffers that drive the pin
            set start $leads
            set steps 0
            while {[tcl::mathfunc::min {*}$leads] < $::lag_min} {
                set net [$iterm getNet]
                set driver NULL
                foreach term [$net getITerms] {
                    if {[$term isOutputSignal]} { set driver $term }
                }
                if {$driver eq "NULL"} { break }
                set buffer [$driver getInst]
                if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} { break }
                set input    [$buffer findITerm A]
                set upstream [$input getNet]
                if {$upstream eq "NULL" || [llength [$upstream getITerms]] > $::lag_fanout} { break }
                set buffer_name [string map {[ \\[ ] \\]} [$buffer getName]]
                set next {}
                foreach scene $::lag_scenes lead $leads {
                    set gain [expr {[lag_arrival [get_pins $buffer_name/X] $scene] - [lag_arrival [get_pins $buffer_name/A] $scene]}]
                    lappend next [expr {$lead + $gain}]
                }
                if {[tcl::mathfunc::max {*}$next] > $::lag_max} { break }
                $iterm disconnect
                $iterm connect $upstream
                if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
                    $driver disconnect
                    $input disconnect
                    odb::dbInst_destroy $buffer
                    odb::dbNet_destroy $net
                    incr ::lag_removed
                }
                set leads $next
                incr steps
            }
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            lappend ::lag_moves [list $name $steps $start $leads]
            puts [format "macro_lag: %s up %d buffers, lead %s to %s ns" $name $steps \
                      [join [lmap value $start { format %.3f $value }] /] [join [lmap value $leads { format %.3f $value }] /]]
        }
    }
}
lag_walk
set lag_summary [format "macro_lag: %d macro clock pins lag the mean flip-flop, least lead %.3f ns (%s), %d pins moved, %d buffers removed" \
                     $lag_count $lag_worst [join $lag_scenes /] [llength [lmap move $lag_moves { if {[lindex $move 1] > 0} { set move } else continue }]] $lag_removed]
puts $lag_summary
