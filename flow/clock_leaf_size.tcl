# ==============================================================================
# clock_leaf_size.tcl  tree builder leaves resized, dummy loads removed
# ==============================================================================
# The tree builder takes sg13g2_buf_16 for every cell of the tree. Most
# leaves drive up to eight flip-flop clock pins on a short net, which a
# smaller buffer drives at a fraction of the internal power. Each buffer of
# the tree that drives flip-flops alone takes the smallest cell of
# CLOCK_TREE_LEAF_CELLS that delays them by no more than
# CLOCK_TREE_LEAF_DELAY over its own cell, at the slow corner on placement
# estimates, so that heavy leaves do not fall behind and call for leaf
# balancing everywhere else. These are the leaves of the main tree
# (clkbuf_leaf_*) and the last level of each clock gate's own tree
# (clkbuf_<level>_<index>__f_<gate output>), 891 buffers of sg13g2_buf_16 in
# release 1.1's tree beside its 956 main leaves. The buffers are resized
# where they stand, so that the tree keeps the topology and the branch wires
# that it was balanced with. Asked to build with a smaller leaf, the builder
# made another tree, whose delay chains crossed a tile row twice (run 28).
#
# The builder's dummy loads, which even out the loads of sibling branches,
# are removed, since the leaf balancing after the tree sees the arrivals
# that they were there to even out.

set block  [ord::get_db_block]
set budget $::env(CLOCK_TREE_LEAF_DELAY)
set cells  {}
foreach name $::env(CLOCK_TREE_LEAF_CELLS) {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 133 "clock_leaf_size: no cell $name"
    }
    lappend cells $master
}

# Dummy loads first, since they load the branch nets above the leaves
set removed 0
foreach inst [$block getInsts] {
    if {![string match clkload* [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            $iterm disconnect
        }
    }
    odb::dbInst_destroy $inst
    incr removed
}

set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Latest late arrival over the flip-flops that a leaf drives, or "" where
# the leaf also drives a clock gate, a macro or a buffer. Those leaves stay,
# since a slower edge at a clock gate delays every register behind it.
proc leaf_latest {net} {
    set latest ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master findMTerm Q] eq "NULL" || [[$iterm getMTerm] getName] ne "CLK"} {
            return ""
        }
        set value [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
        if {$value eq "" || ![string is double -strict $value]} {
            return ""
        }
        if {$latest eq "" || $value > $latest} {
            set latest $value
        }
    }
    return $latest
}

# All open leaves take the next smaller cell at once, and those that stay
# within the budget keep it. Leaves over it with every cell keep their own.
# So does a buffer whose input or own net crosses a tile row
# (flow/clock_rows.tcl), since such a net is routed round the row through
# whichever channel the router takes, which the estimates do not see (R10's
# three crossing nets of one chain: 0.327 to 0.413 pF extracted against
# 0.043 to 0.142 pF estimated). In run R11, clkbuf_leaf_256_clk_regs, an
# sg13g2_buf_4 behind such a net, got a 0.475 ns edge and took 0.38 ns;
# R9's sg13g2_buf_16 there got 0.133 ns on another route and took 0.17 ns.
set macros [clock_rows_macros $block]
set open [dict create]
set crossing 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set input [[$inst findITerm A] getNet]
    if {[clock_rows_crosses $macros $net] || ($input ne "NULL" && [clock_rows_crosses $macros $input])} {
        incr crossing
        continue
    }
    set start [leaf_latest $net]
    if {$start ne ""} {
        dict set open [$inst getName] [list $inst $net [$inst getMaster] $start]
    }
}
set sizes [dict create]
foreach master $cells {
    dict for {name entry} $open {
        [lindex $entry 0] swapMaster $master
    }
    estimate_parasitics -placement
    dict for {name entry} $open {
        lassign $entry inst net original start
        set latest [leaf_latest $net]
        if {$latest ne "" && $latest - $start <= $budget} {
            dict incr sizes [$master getName]
            dict unset open $name
        }
    }
}
dict for {name entry} $open {
    lassign $entry inst net original start
    $inst swapMaster $original
    dict incr sizes [$original getName]
}
estimate_parasitics -placement
puts "clock_leaf_size: $removed dummy loads removed, $crossing leaves behind a row crossing kept, register leaves $sizes"
