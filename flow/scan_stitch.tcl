# ==============================================================================
# scan_stitch.tcl  scan chains stitched by location
# ==============================================================================

set block      [ord::get_db_block]
set scan_flops [dict values [dict create {*}$::env(SCAN_FLOP_MAP)]]

# ------------------------------------------------------------------------------
# Flip-flops by clock
# ------------------------------------------------------------------------------

# Follow a clock pin back through clock gates and buffers to its port
proc clock_source {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst   [$driver getInst]
        set iterm  [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set domains [dict create clk {} reg_clk {}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_flops} {
        continue
    }
    set clock [clock_source [$inst findITerm CLK]]
    if {![dict exists $domains $clock]} {
        utl::error FLW 111 "scan_stitch: [$inst getName] has no clock from clk or reg_clk"
    }
    dict lappend domains $clock [list $inst {*}[centre $inst]]
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# A column of flip-flops is walked north through its west half and south
# through its east half, in bands of 20 um taken alternately west to east
# and east to west. Both ends of the chain then lie at the south edge,
# where the scan pins are.
set band [expr {20 * [$block getDbUnitsPerMicron]}]

# lsort is stable: sort along the band first, then by band
proc serpentine {flops band north} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list [expr {$north ? $row : -$row}] $along $flop]
    }
    set order {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend order [lindex $item 2]
    }
    return $order
}

proc column_chain {flops band} {
    set flops [lsort -integer -index 1 $flops]
    set half  [expr {[llength $flops] / 2}]
    return [concat [serpentine [lrange $flops 0 [expr {$half - 1}]] $band 1] \
                   [serpentine [lrange $flops $half end] $band 0]]
}

# A chain that ends on a synchronizer's first stage would make scan_out a
# crossing. The first stages are the stage1 registers of rfi_sync and
# rfi_reset_sync, so the last other flip-flop moves to the end instead.
proc first_stage {inst} {
    return [regexp {[./]stage1(\\?\[[0-9]+\\?\])?\$} [$inst getName]]
}

proc fix_chain_end {chain} {
    for {set k [expr {[llength $chain] - 1}]} {$k >= 0} {incr k -1} {
        if {![first_stage [lindex $chain $k 0]]} {
            return [concat [lreplace $chain $k $k] [list [lindex $chain $k]]]
        }
    }
    utl::error FLW 112 "scan_stitch: every flip-flop of a chain is a synchronizer first stage"
}

# clk flip-flops in equal columns from west to east, one chain each
set clk_flops [lsort -integer -index 1 [dict get $domains clk]]
set count     [llength $clk_flops]
set chains    {}
for {set i 0} {$i < $::env(SCAN_CHAINS_CLK)} {incr i} {
    set first [expr {$i * $count / $::env(SCAN_CHAINS_CLK)}]
    set last  [expr {($i + 1) * $count / $::env(SCAN_CHAINS_CLK) - 1}]
    lappend chains [fix_chain_end [column_chain [lrange $clk_flops $first $last] $band]]
}

# reg_clk flip-flops in one chain
lappend chains [fix_chain_end [column_chain [dict get $domains reg_clk] $band]]

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_q_[$inst getId]"]
        $iterm connect $net
    }
    return $net
}

# The port's own net, or the net behind the buffer that the flow put at the
# port
proc inside_net {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set net   [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_port_[$bterm getId]"]
        $bterm connect $net
    }
    if {[$bterm getIoType] eq "INPUT"} {
        set loads [$net getITerms]
        if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
        }
        return $net
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm A] getNet]
        }
    }
    return $net
}

# The RTL ties scan_out low. The chain end now drives it through an AND
# with scan_en, so that the port stays low in functional operation, as in
# the RTL, and carries no functional path. The tie cell goes once it drives
# nothing.
proc drive_scan_out {port net index} {
    set block [ord::get_db_block]
    set tie   [inside_net $port]
    set bterm [$block findBTerm $port]

    set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] "scan_out_gate$index"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect [inside_net scan_en]
    set gated [odb::dbNet_create $block "scan_out_gated$index"]
    [$gate findITerm X] connect $gated

    set place [lindex [$tie getITerms] 0]
    if {[$bterm getNet] eq $tie} {
        $bterm disconnect
        $bterm connect $gated
    } else {
        foreach iterm [$tie getITerms] {
            if {[$iterm isInputSignal]} {
                set place $iterm
                $iterm disconnect
                $iterm connect $gated
            }
        }
    }
    if {$place ne ""} {
        $gate setLocation {*}[[$place getInst] getLocation]
        $gate setPlacementStatus PLACED
    }

    set loads 0
    set drivers {}
    foreach iterm [$tie getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        } else {
            lappend drivers [$iterm getInst]
        }
    }
    if {$loads == 0 && [llength [$tie getBTerms]] == 0} {
        foreach inst $drivers {
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $tie
    }
}

set index 0
foreach chain $chains {
    set net [inside_net "scan_in\[$index\]"]
    foreach flop $chain {
        set inst [lindex $flop 0]
        [$inst findITerm SCD] connect $net
        set net [output_net $inst]
    }
    drive_scan_out "scan_out\[$index\]" $net $index
    puts [format "scan_stitch: chain %d, %d flip-flops, ends on %s" $index [llength $chain] [[lindex $chain end 0] getName]]
    incr index
}
