# ==============================================================================
# check_floorplan.tcl  placed design against the floorplan and scan targets
# ==============================================================================

set project [file normalize [file join [file dirname [info script]] ..]]
set variant [expr {[info exists ::env(FLOW_VARIANT)] ? $::env(FLOW_VARIANT) : "base"}]
set work    [expr {[info exists ::env(WORK_HOME)] ? $::env(WORK_HOME) : "$project/build/flow"}]
set results "$work/results/ihp-sg13g2/oneida_rfi/$variant"
set placed  [expr {[info exists ::env(PLACED_ODB)] ? $::env(PLACED_ODB) : "$results/3_place.odb"}]

set failures 0

proc fail {message} {
    puts "check_floorplan: FAIL $message"
    incr ::failures
}

# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------

# Plain 'export NAME = value' lines of the flow configuration
set settings {}
set config [open "$project/flow/config.mk"]
while {[gets $config line] >= 0} {
    if {[regexp {^export\s+(\w+)\s*\??=\s*([^$\\]*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $config

foreach name {STARTING_UTILIZATION MACRO_HALO MIN_STREET MAX_ROUTING_LAYER SCAN_CHAINS_CLK} {
    if {![dict exists $settings $name]} {
        fail "flow/config.mk sets no $name"
        exit 1
    }
}
set halo     [dict get $settings MACRO_HALO]
set street   [dict get $settings MIN_STREET]
set top      [dict get $settings MAX_ROUTING_LAYER]
set chains   [expr {[dict get $settings SCAN_CHAINS_CLK] + 1}]

if {$top ne "Metal5"} {
    fail "MAX_ROUTING_LAYER is $top, not Metal5"
}

# ------------------------------------------------------------------------------
# Databases
# ------------------------------------------------------------------------------

foreach file [list $placed "$results/2_1_floorplan.odb"] {
    if {![file exists $file]} {
        fail "$file is missing"
        exit 1
    }
}
read_db $placed
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

lassign [box_um [$block getDieArea]]  die_x0 die_y0 die_x1 die_y1
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

puts [format "check_floorplan: die %.1f x %.1f um, core %.1f x %.1f um" \
    [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]

# ------------------------------------------------------------------------------
# Starting utilization
# ------------------------------------------------------------------------------

# Taken on the scan-inserted netlist as the floorplan stage left it, before
# placement adds buffers
set start [odb::dbDatabase_create]
odb::read_db $start "$results/2_1_floorplan.odb"
set area 0.0
foreach inst [[[$start getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / $core_area}]
set target      [dict get $settings STARTING_UTILIZATION]
puts [format "check_floorplan: starting utilization %.2f%% (target %s%%)" $utilization $target]
if {abs($utilization - $target) > 1.0} {
    fail [format "starting utilization %.2f%% is more than a point off %s%%" $utilization $target]
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 16} {
    fail "[llength $macros] macros, not 16"
}

# Free core beyond a macro edge, up to the next macro or the core edge
proc free_below {inst} {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set limit $::core_y0
    foreach other $::macros {
        lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
        if {$other ne $inst && $ox1 > $x0 && $ox0 < $x1 && $oy1 <= $y0} {
            set limit [expr {max($limit, $oy1)}]
        }
    }
    return [expr {$y0 - $limit}]
}

proc free_above {inst} {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set limit $::core_y1
    foreach other $::macros {
        lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
        if {$other ne $inst && $ox1 > $x0 && $ox0 < $x1 && $oy0 >= $y1} {
            set limit [expr {min($limit, $oy0)}]
        }
    }
    return [expr {$limit - $y1}]
}

foreach inst $macros {
    set name [$inst getName]
    set orientation [$inst getOrient]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1

    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {$x0 < $core_x0 - 0.001 || $y0 < $core_y0 - 0.001 || $x1 > $core_x1 + 0.001 || $y1 > $core_y1 + 0.001} {
        fail "$name lies outside the core"
    }

    # The pins are on the bottom edge in R0, so R0 faces south and MX north
    if {$orientation eq "R0"} {
        set facing [free_below $inst]
    } elseif {$orientation eq "MX"} {
        set facing [free_above $inst]
    } else {
        fail "$name is $orientation, not R0 or MX"
        continue
    }
    if {$facing < $street} {
        fail [format "%s (%s) faces %.1f um of free core, less than a street of %s um" $name $orientation $facing $street]
    }

    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
        set gap [expr {max(max($ox0 - $x1, $x0 - $ox1), max($oy0 - $y1, $y0 - $oy1))}]
        if {$gap < 2 * $halo - 0.001 && [$inst getId] < [$other getId]} {
            fail [format "%s and %s are %.2f um apart, inside their halos" $name [$other getName] $gap]
        }
    }
}

# No standard cell inside a halo
set halo_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
        continue
    }
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    foreach macro $macros {
        lassign [box_um [$macro getBBox]] mx0 my0 mx1 my1
        if {$x1 > $mx0 - $halo + 0.001 && $x0 < $mx1 + $halo - 0.001 && $y1 > $my0 - $halo + 0.001 && $y0 < $my1 + $halo - 0.001} {
            incr halo_cells
            if {$halo_cells <= 5} {
                fail "[$inst getName] lies in the halo of [$macro getName]"
            }
        }
    }
}
if {$halo_cells > 5} {
    fail "[expr {$halo_cells - 5}] more cells lie in macro halos"
}

# ------------------------------------------------------------------------------
# Macro supplies
# ------------------------------------------------------------------------------

# Vias that land on Metal4, bucketed by 10 um of x for each supply net
set bucket [expr {10 * $dbu}]
set landings {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            if {[[$via getBottomLayer] getName] ne "Metal4"} {
                continue
            }
            for {set b [expr {[$box xMin] / $bucket}]} {$b <= [$box xMax] / $bucket} {incr b} {
                dict lappend landings [$net getName],$b [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

set open_bars 0
foreach inst $macros {
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            fail "[$inst getName]/[$mterm getName] is on no supply net"
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne "Metal4"} {
                    continue
                }
                set x0 [expr {[$box xMin] + [$shape xMin]}]
                set x1 [expr {[$box xMin] + [$shape xMax]}]
                if {[$inst getOrient] eq "MX"} {
                    set y0 [expr {[$box yMax] - [$shape yMax]}]
                    set y1 [expr {[$box yMax] - [$shape yMin]}]
                } else {
                    set y0 [expr {[$box yMin] + [$shape yMin]}]
                    set y1 [expr {[$box yMin] + [$shape yMax]}]
                }
                set reached 0
                set key "[$net getName],[expr {(($x0 + $x1) / 2) / $bucket}]"
                if {[dict exists $landings $key]} {
                    foreach via [dict get $landings $key] {
                        lassign $via vx0 vy0 vx1 vy1
                        if {$vx0 < $x1 && $vx1 > $x0 && $vy0 < $y1 && $vy1 > $y0} {
                            set reached 1
                            break
                        }
                    }
                }
                if {!$reached} {
                    incr open_bars
                    if {$open_bars <= 5} {
                        fail [format "%s/%s bar at x %.2f um, y %.2f to %.2f um has no via from the grid" \
                            [$inst getName] [$mterm getName] [um $x0] [um $y0] [um $y1]]
                    }
                }
            }
        }
    }
}
if {$open_bars > 5} {
    fail "[expr {$open_bars - 5}] more macro supply bars have no via from the grid"
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net  [$bterm getNet]
    set supply [expr {$net ne "NULL" && [$net getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$supply} {
                if {$layer ne "TopMetal1"} {
                    fail "supply pin $name is on $layer, not TopMetal1"
                }
                continue
            }
            if {[[$box getTechLayer] getRoutingLevel] > [[$tech findLayer $top] getRoutingLevel]} {
                fail "pin $name is on $layer, above $top"
            }
            lassign [box_um $box] x0 y0 x1 y1
            if {abs($x0 - $die_x0) < 0.001} {
                set edge west
            } elseif {abs($x1 - $die_x1) < 0.001} {
                set edge east
            } elseif {abs($y0 - $die_y0) < 0.001} {
                set edge south
            } elseif {abs($y1 - $die_y1) < 0.001} {
                set edge north
            } else {
                set edge inside
            }
            if {[string match in_* $name]} {
                set wanted west
            } elseif {[string match out_* $name]} {
                set wanted east
            } else {
                set wanted south
            }
            if {$edge ne $wanted} {
                fail "pin $name is on the $edge edge, not $wanted"
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

set top_level [[$tech findLayer $top] getRoutingLevel]
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$box getTechLayer] getName]]
            }
            if {"TopMetal2" in $layers} {
                fail "[$net getName] has a shape on TopMetal2"
                break
            }
        }
    }
    set wire [$net getWire]
    if {!$supply && $wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                fail "signal net [$net getName] is routed on [$layer getName], above $top"
                break
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

set scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}
set scan_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $scan_masters} {
        incr scan_flops
    } elseif {[string match sg13g2_dfrbp* $master]} {
        fail "[$inst getName] is a flip-flop without scan"
    }
}

# Every scan enable comes from scan_en, through buffers at most
proc from_scan_en {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq "scan_en"}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

set enabled {}
set stray_enables 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    set net [[$inst findITerm SCE] getNet]
    if {$net eq "NULL"} {
        set ok 0
    } elseif {[dict exists $enabled $net]} {
        set ok [dict get $enabled $net]
    } else {
        set ok [from_scan_en $net]
        dict set enabled $net $ok
    }
    if {!$ok} {
        incr stray_enables
        if {$stray_enables <= 5} {
            fail "[$inst getName] takes its scan enable from elsewhere than scan_en"
        }
    }
}
if {$stray_enables > 5} {
    fail "[expr {$stray_enables - 5}] more scan flip-flops take their scan enable from elsewhere"
}

# Follow a net through buffers to the scan inputs and ports that it reaches
proc scan_loads {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found $inst
            } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]
                      || [string match scan_out_gate* [$inst getName]]} {
                set out [[$inst findITerm X] getNet]
                if {$out ne "NULL"} {
                    lappend pending $out
                }
            }
        }
    }
    return $found
}

set lengths {}
set stitched 0
for {set i 0} {$i < $chains} {incr i} {
    set bterm [$block findBTerm "scan_in\[$i\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "scan_in\[$i\] drives nothing"
        continue
    }
    set loads [scan_loads [$bterm getNet]]
    set length 0
    set last ""
    while {1} {
        if {[llength $loads] != 1} {
            fail "chain $i breaks after [expr {$last eq "" ? "scan_in\[$i\]" : [$last getName]}] ([llength $loads] scan loads)"
            break
        }
        set load [lindex $loads 0]
        if {$load eq "scan_out\[$i\]"} {
            break
        }
        if {[string match scan_out* $load]} {
            fail "chain $i ends on $load"
            break
        }
        incr length
        set last $load
        if {$length > $scan_flops} {
            fail "chain $i loops"
            break
        }
        set loads [scan_loads [[$load findITerm Q] getNet]]
    }
    if {$last ne "" && [regexp {[./]stage1(\\?\[[0-9]+\\?\])?\$} [$last getName]]} {
        fail "chain $i ends on the synchronizer stage [$last getName]"
    }
    lappend lengths $length
    incr stitched $length
}
puts "check_floorplan: scan chains of [join $lengths {, }] flip-flops, $scan_flops scan flip-flops"

if {$stitched != $scan_flops} {
    fail "the chains hold $stitched of $scan_flops scan flip-flops"
}
set clk_lengths [lrange $lengths 0 end-1]
if {[llength $clk_lengths]} {
    set shortest [tcl::mathfunc::min {*}$clk_lengths]
    set longest  [tcl::mathfunc::max {*}$clk_lengths]
    if {$longest - $shortest > max(2, 0.02 * $longest)} {
        fail "clk chains are unbalanced, $shortest to $longest flip-flops"
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: PASS"
