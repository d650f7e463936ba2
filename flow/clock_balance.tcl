# ==============================================================================
# clock_balance.tcl  delay the earliest clock leaves
# ==============================================================================

# The tree builder balances gated against free branches only coarsely, so the
# flip-flops behind a clock gate arrive late and some free leaves early. A leaf
# net whose earliest flip-flop arrives more than the allowed spread before the
# latest flip-flop of the tree gets one buffer in front of its loads, as long
# as its own latest flip-flop then stays ahead of the tree's latest, and each
# net is looked at again, up to a few rounds.
set block  [ord::get_db_block]
set spread $::env(CLOCK_LEAF_SPREAD)
set cell   $::env(CLOCK_BALANCE_CELL)

# After the tree, up to three rounds on placement estimates. On the routed
# database the caller sets one round and keeps its extracted parasitics.
if {![info exists ::clock_balance_rounds]} {
    set ::clock_balance_rounds 3
}
if {![info exists ::clock_balance_estimate]} {
    set ::clock_balance_estimate 1
}
if {![info exists ::clock_balance_prefix]} {
    set ::clock_balance_prefix clock_balance
}

proc arrival {pin kind} {
    set value [get_property $pin arrival_${kind}_rise]
    if {$value eq "" || ![string is double -strict $value] || $value < 0} {
        return ""
    }
    return $value
}

# Half perimeter of a set of pins, in um
proc balance_span {pins} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set xs {}
    set ys {}
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin [get_pins $pin]]
        lassign [$iterm getAvgXY] ok x y
        if {$ok} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] < 2} {
        return 0
    }
    return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}

# -location argument at a net's driver, or nothing for a net without one
proc balance_driver_location {db_net} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach iterm [$db_net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] ok x y
            if {$ok} {
                return [list -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
            }
        }
    }
    return {}
}

set inserted 0
set crossing 0
set wide     0
set balance_macros [expr {[info procs clock_rows_crosses] ne "" ? [clock_rows_macros $block] : ""}]
for {set round 1} {$round <= $::clock_balance_rounds} {incr round} {
    # Flip-flop clock pins of clk by their leaf net
    set leaves [dict create]
    set db_nets [dict create]
    set latest -1e9
    foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        # On the routed database, spare flip-flops neither set the latest
        # arrival nor move behind a buffer, as in the trim
        # (flow/clock_trim.tcl): in run R24 the latest flip-flop with spares
        # was 3.056 ns against 2.870 ns for the trim's registers, and 1,510
        # leaf nets, most of the tree, were delayed
        if {!$::clock_balance_estimate && [string match spare_* [$inst getName]]} {
            continue
        }
        # Both ends are late arrivals, so that the derates of the constraints
        # do not widen the spread
        set late  [arrival $pin max]
        set early $late
        if {$late eq ""} {
            continue
        }
        set latest [expr {max($latest, $late)}]
        set sta_net [get_nets -of_objects $pin]
        set net [get_full_name $sta_net]
        dict lappend leaves $net [list [get_full_name $pin] $late $early]
        dict set db_nets $net [sta::sta_to_db_net $sta_net]
    }
    set floor [expr {$latest - $spread}]

    set count 0
    foreach {net sinks} $leaves {
        set leaf_latest   -1e9
        set leaf_earliest 1e9
        foreach sink $sinks {
            set leaf_latest   [expr {max($leaf_latest, [lindex $sink 1])}]
            set leaf_earliest [expr {min($leaf_earliest, [lindex $sink 2])}]
        }
        if {$leaf_earliest >= $floor || $leaf_latest + $::env(CLOCK_BALANCE_STEP) > $latest} {
            continue
        }
        # A leaf net that crosses a tile row keeps its driver: an
        # sg13g2_buf_2 on the detour that the router takes round the row
        # gave run R12's u_tile_ram1 flip-flops a 0.88 ns edge and 0.67 ns of
        # delay on the extraction, where the estimates had them early
        # (flow/clock_rows.tcl)
        if {$balance_macros ne "" && [clock_rows_crosses $balance_macros [dict get $db_nets $net]]} {
            incr crossing
            continue
        }
        # Only the flip-flop pins move behind the buffer, so that a clock
        # gate or macro pin on the same net keeps its arrival
        set pins [lmap sink $sinks {lindex $sink 0}]
        incr inserted
        # On the routed database, flip-flops that span more than
        # CLOCK_BALANCE_SPAN um get
        # CLOCK_LEAF_CELL beside the leaf's driver, which then drives the long
        # wire with a strong edge: in run R24 sg13g2_buf_2 on four leaf nets
        # of 490 to 578 um gave their flip-flops 400 to 500 ps edges at
        # typical, and after the clock pin stage they came 0.6 to 0.7 ns
        # after the mean flip-flop
        set buffer_cell $cell
        set location {}
        if {!$::clock_balance_estimate && [info exists ::env(CLOCK_BALANCE_SPAN)] && [balance_span $pins] > $::env(CLOCK_BALANCE_SPAN)} {
            set location [balance_driver_location [dict get $db_nets $net]]
            if {$location ne ""} {
                set buffer_cell $::env(CLOCK_LEAF_CELL)
                incr wide
            }
        }
        insert_buffer -load_pins [get_pins $pins] -buffer_cell $buffer_cell {*}$location \
            -buffer_name ${::clock_balance_prefix}_$inserted -net_name ${::clock_balance_prefix}_net_$inserted
        incr count
    }
    puts [format "clock_balance: round %d, latest flip-flop %.3f ns, %d leaves below %.3f ns delayed" \
        $round $latest $count $floor]
    if {$count == 0 || !$::clock_balance_estimate} {
        break
    }
    estimate_parasitics -placement
}
puts "clock_balance: $inserted buffers inserted ($wide beside the driver of a wide leaf), $crossing times a leaf net that crosses a tile row left as it was"
