# ==============================================================================
# scan_netlist.tcl  netlist and traced scan chains of a database
# ==============================================================================

proc fail {message} {
    puts "scan_netlist: FAIL $message"
    exit 1
}

foreach name {SCAN_ODB SCAN_NETLIST SCAN_CHAINS} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
if {![file exists $::env(SCAN_ODB)]} {
    fail "no database $::env(SCAN_ODB)"
}
if {[catch {read_db $::env(SCAN_ODB)} message] || [catch {write_verilog $::env(SCAN_NETLIST)} message]} {
    fail $message
}
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Chain trace
# ------------------------------------------------------------------------------

# Cells that the flow may put on a scan path without changing the data
proc is_buffer {master} {
    return [regexp {^sg13g2_(buf|dlygate)} $master]
}

proc is_inverter {master} {
    return [regexp {^sg13g2_inv_} $master]
}

# Follow a net through buffers and inverters to the scan data pins and
# ports that it reaches. Each end comes back with its number of inversions.
proc scan_loads {net inversions} {
    set ends {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend ends [list port [$bterm getName] $inversions]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            lappend ends [list flop $inst $inversions]
        } elseif {[is_buffer $master]} {
            lappend ends {*}[scan_loads [[$inst findITerm X] getNet] $inversions]
        } elseif {[is_inverter $master]} {
            lappend ends {*}[scan_loads [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
        } elseif {[string match scan_out_gate* [$inst getName]]} {
            lappend ends {*}[scan_loads [[$inst findITerm X] getNet] $inversions]
        }
    }
    return $ends
}

set output [open $::env(SCAN_CHAINS) w]
set chain  0
set seen   [dict create]
while {[set bterm [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
    set net        [$bterm getNet]
    set length     0
    set inversions 0
    if {$net eq "NULL"} {
        fail "scan_in\[$chain\] is not connected"
    }
    while 1 {
        set ends [scan_loads $net $inversions]
        if {[llength $ends] != 1} {
            fail "chain $chain forks or breaks after $length flip-flops ([llength $ends] scan loads)"
        }
        lassign [lindex $ends 0] kind object inversions
        if {$kind eq "port"} {
            break
        }
        if {[dict exists $seen [$object getName]]} {
            fail "chain $chain loops back to [$object getName]"
        }
        dict set seen [$object getName] $chain
        incr length
        set net [[$object findITerm Q] getNet]
        if {$net eq "NULL"} {
            fail "chain $chain ends on [$object getName], whose Q is open"
        }
    }
    if {$object ne "scan_out\[$chain\]"} {
        fail "chain $chain from scan_in\[$chain\] ends at $object"
    }
    puts $output "$chain $length $inversions"
    puts [format "scan_netlist: chain %d  %5d flip-flops  %d inversions" $chain $length $inversions]
    incr chain
}
close $output

set flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        incr flops
    }
}
if {$chain == 0} {
    fail "no scan_in ports"
}
if {[dict size $seen] != $flops} {
    fail "the chains hold [dict size $seen] of $flops scan flip-flops"
}
puts "scan_netlist: $chain chains hold all $flops scan flip-flops"
