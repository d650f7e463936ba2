# ==============================================================================
# clock_trim.tcl  late clk registers pulled in on the extracted tree
# ==============================================================================

# The tree is built and balanced on estimated wires. Extracted, a few of its
# nets run round the tile rows at two to four times their estimated length,
# and the registers behind them come out late (run record 25). Here the
# registers later than the earliest by more than CLOCK_TRIM_SKEW lose delay
# buffers of the tree above them, one at a time, on the extracted arrivals at
# the slow corner. A buffer goes only if no register below it then falls
# before the earliest, no macro clock pin hangs below it, the net that takes
# over its loads stays within the tree's fanout limit, and its own net spans
# no more than CLOCK_TRIM_SPAN. Sourced inside route_repair.tcl with trim_scene set and
# trim_apply 1 to change the tree, or 0 to report only.

set trim_skew     $::env(CLOCK_TRIM_SKEW)
set trim_span     [expr {[info exists ::env(CLOCK_TRIM_SPAN)] ? $::env(CLOCK_TRIM_SPAN) : 150}]
set trim_fanout   $::env(CLOCK_MAX_FANOUT)
set trim_limit    40
set trim_block    [ord::get_db_block]
set trim_dbu      [$trim_block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# Latest rising clk arrival at a pin in the trim scene, in ns
proc trim_arrival {pin} {
    set best ""
    foreach vertex [$pin vertices] {
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\d+ (\S+) \^max (\S+) \^ \(clock} [$path tag] -> scene clock_name]} { continue }
            if {$scene ne $::trim_scene || $clock_name ne "clk"} { continue }
            set value [expr {[$path arrival] * 1e9}]
            if {$best eq "" || $value > $best} { set best $value }
        }
        $paths finish
    }
    return $best
}

proc trim_iterm_arrival {iterm} {
    return [trim_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
}

# Flip-flop clock pins of clk, spares and macros aside, with their arrivals
proc trim_registers {} {
    sta::find_timing_cmd 0
    set table [dict create]
    set ::trim_pins [dict create]
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} { continue }
        set value [trim_arrival $pin]
        if {$value ne ""} {
            dict set table [$inst getName] $value
            dict set ::trim_pins [$inst getName] $pin
        }
    }
    return $table
}

# Registers of a cone that the trim times, spares aside
proc trim_timed {registers} {
    return [lmap register $registers {
        if {[dict exists $::trim_table $register]} { set register } else continue
    }]
}
proc trim_window {table} {
    set values [dict values $table]
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# ------------------------------------------------------------------------------
# Tree walk
# ------------------------------------------------------------------------------

proc trim_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
    }
    return NULL
}

proc trim_clock_input {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { return $iterm }
    }
    return NULL
}

# Registers and macros below a net of the tree
proc trim_cone {net} {
    set registers {}
    set macros 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            incr macros
        } elseif {[$master findMTerm Q] ne "NULL"} {
            lappend registers [$inst getName]
        } else {
            set output [trim_output $inst]
            if {$output ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
                lassign [trim_cone [$output getNet]] below below_macros
                lappend registers {*}$below
                incr macros $below_macros
            }
        }
    }
    return [list $registers $macros]
}

# Cells of the tree above a register, nearest first
proc trim_path {name} {
    set cells {}
    set inst [$::trim_block findInst $name]
    while {1} {
        set input [trim_clock_input $inst]
        if {$input eq "NULL"} { break }
        set driver NULL
        foreach iterm [[$input getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { break }
        set inst [$driver getInst]
        lappend cells $inst
    }
    return $cells
}

proc trim_half_perimeter {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::trim_dbu)}]
}

# A tree buffer that the flow made smaller than the builder's cell takes
# that cell back when a register below it is late and no delay buffer above
# can go: on a long routed input net its slow edge costs the small cell more
# delay than the estimates showed. The nearest such buffer above the
# register is taken, the leaf first and then the levels above it up to the
# first cell that is not a tree buffer, since the trees below the SRAM
# wrappers' clock gates were sized on estimates in two levels of
# sg13g2_buf_4 (run record 29). The swap stays only if the buffer's latest
# register comes in by more than 5 ps and none falls before the earliest.
# Returns 1 when it stays.
proc trim_upsize {register} {
    set leaf ""
    foreach cell [trim_path $register] {
        if {![string match clkbuf_* [$cell getName]]} {
            break
        }
        if {[[$cell getMaster] getName] ne $::trim_upsize_cell} {
            set leaf $cell
            break
        }
    }
    if {$leaf eq ""} {
        return 0
    }
    set original [[$leaf getMaster] getName]
    set output [trim_output $leaf]
    lassign [trim_cone [$output getNet]] registers macros
    set registers [trim_timed $registers]
    if {[llength $registers] == 0} {
        return 0
    }
    set before [lmap name $registers { dict get $::trim_table $name }]
    set master [[ord::get_db] findMaster $::trim_upsize_cell]
    if {$master eq "NULL"} {
        utl::error FLW 143 "clock_trim: no cell $::trim_upsize_cell"
    }
    set previous [$leaf getMaster]
    $leaf swapMaster $master
    sta::find_timing_cmd 0
    set after [lmap name $registers { trim_arrival [dict get $::trim_pins $name] }]
    if {"" in $after || [tcl::mathfunc::max {*}$before] - [tcl::mathfunc::max {*}$after] <= 0.005 ||
        [tcl::mathfunc::min {*}$after] < $::trim_low} {
        $leaf swapMaster $previous
        sta::find_timing_cmd 0
        return 0
    }
    foreach name $registers value $after {
        dict set ::trim_table $name $value
    }
    lappend ::trim_upsized [list [$leaf getName] $original [expr {[tcl::mathfunc::max {*}$before] - [tcl::mathfunc::max {*}$after]}] [llength $registers]]
    puts [format "clock_trim: %s from %s to %s, %.3f ns off the latest of %d registers" [$leaf getName] $original \
              $::trim_upsize_cell [lindex $::trim_upsized end 2] [llength $registers]]
    return 1
}

# ------------------------------------------------------------------------------
# Trim
# ------------------------------------------------------------------------------

set trim_table [trim_registers]
lassign [trim_window $trim_table] trim_low trim_high
set trim_summary [format "clock_trim: %d registers on clk, %.3f to %.3f ns, skew %.3f ns in %s" \
                      [dict size $trim_table] $trim_low $trim_high [expr {$trim_high - $trim_low}] $trim_scene]
puts $trim_summary

set trim_removed {}
set trim_upsized {}
set trim_stuck   {}
set trim_upsize_cell [expr {[info exists ::env(CLOCK_TRIM_LEAF_CELL)] ? $::env(CLOCK_TRIM_LEAF_CELL) : "sg13g2_buf_16"}]
if {$trim_apply} {
    set trim_target [expr {$trim_low + $trim_skew}]
    while {[llength $trim_removed] < $trim_limit} {
        # Latest register that can still be helped
        set latest ""
        dict for {name value} $trim_table {
            if {$value > $trim_target && $name ni $trim_stuck && ($latest eq "" || $value > [dict get $trim_table $latest])} {
                set latest $name
            }
        }
        if {$latest eq ""} { break }

        set chosen NULL
        foreach cell [trim_path $latest] {
            set name [$cell getName]
            if {![string match *delaybuf_* $name] && ![string match clock_balance_* $name]} { continue }
            set input  [trim_clock_input $cell]
            set output [trim_output $cell]
            if {$input eq "NULL" || $output eq "NULL"} { continue }
            set in_net  [$input getNet]
            set out_net [$output getNet]
            lassign [trim_cone $out_net] registers macros
            set registers [trim_timed $registers]
            if {$macros > 0 || [llength $registers] == 0} { continue }
            set loads {}
            foreach iterm [$out_net getITerms] {
                if {$iterm ne $output} { lappend loads $iterm }
            }
            if {[llength [$in_net getITerms]] - 2 + [llength $loads] > $trim_fanout} { continue }
            if {[trim_half_perimeter [$out_net getITerms]] > $trim_span} { continue }
            set delay [expr {[trim_iterm_arrival $output] - [trim_iterm_arrival $input]}]
            set lowest [tcl::mathfunc::min {*}[lmap register $registers {dict get $trim_table $register}]]
            if {$lowest - $delay < $trim_low} { continue }
            set chosen $cell
            break
        }
        if {$chosen eq "NULL"} {
            if {![trim_upsize $latest]} {
                lappend trim_stuck $latest
            }
            continue
        }

        # The loads go over to the buffer's input net, and the buffer goes
        set name [$chosen getName]
        set input  [trim_clock_input $chosen]
        set output [trim_output $chosen]
        set in_net  [$input getNet]
        set out_net [$output getNet]
        lassign [trim_cone $out_net] registers macros
        set registers [trim_timed $registers]
        set delay [expr {[trim_iterm_arrival $output] - [trim_iterm_arrival $input]}]
        set loads {}
        foreach iterm [$out_net getITerms] {
            if {$iterm ne $output} { lappend loads $iterm }
        }
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $in_net
        }
        $input disconnect
        $output disconnect
        odb::dbInst_destroy $chosen
        odb::dbNet_destroy $out_net
        sta::find_timing_cmd 0
        lappend trim_removed [list $name [$in_net getName] $delay [llength $registers]]
        foreach register $registers {
            dict set trim_table $register [expr {[dict get $trim_table $register] - $delay}]
        }
        puts [format "clock_trim: %s removed, %.3f ns off %d registers below it" $name $delay [llength $registers]]
    }
    foreach name $trim_stuck {
        puts [format "clock_trim: %s at %.3f ns has no delay buffer to lose" $name [dict get $trim_table $name]]
    }
    lassign [trim_window $trim_table] low high
    set trim_summary [format "clock_trim: %d buffers removed, %d leaves resized, skew %.3f ns by their old delays" \
                          [llength $trim_removed] [llength $trim_upsized] [expr {$high - $low}]]
    puts $trim_summary
}
