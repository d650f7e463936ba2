# ==============================================================================
# spares.tcl  spare cell clusters over the standard-cell area
# ==============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Clusters move by a few microns when they are legalized, and their
# neighbours move again in the tree and repair steps, so the grid is laid out
# inside the limit
set limit $::env(SPARE_RADIUS)
set reach [expr {$limit - 8.0}]

# ------------------------------------------------------------------------------
# Standard-cell regions
# ------------------------------------------------------------------------------

# Rows of one x span that follow each other without a gap form a region.
# The streets, the bands and the channels beside the tile rows each come out
# as one or more regions.
set row_height 0
set spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_height [ord::dbu_to_microns [$box dy]]
    lappend spans [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]] $row]
}

set regions {}
set open {}
foreach span [lsort -real -index 2 $spans] {
    lassign $span x0 x1 y row
    set key "$x0 $x1"
    if {[dict exists $open $key] && abs([lindex [dict get $open $key] 3] + $row_height - $y) < 0.01} {
        dict set open $key [lreplace [dict get $open $key] 3 3 $y]
    } else {
        if {[dict exists $open $key]} {
            lappend regions [dict get $open $key]
        }
        dict set open $key [list $x0 $x1 $y $y]
    }
}
lappend regions {*}[dict values $open]

# Cell centres lie half a row inside the region, so the grid covers that box
proc centre_box {region} {
    upvar 1 row_height row_height
    lassign $region x0 x1 y0 y1
    return [list $x0 $x1 [expr {$y0 + $row_height / 2}] [expr {$y1 + $row_height / 2}]]
}

# ------------------------------------------------------------------------------
# Cluster grid
# ------------------------------------------------------------------------------

proc covered {x y sites radius} {
    foreach site $sites {
        if {hypot([lindex $site 0] - $x, [lindex $site 1] - $y) <= $radius} {
            return 1
        }
    }
    return 0
}

# Each region gets as few rows of clusters as its height allows, centred,
# with the pitch along the row that keeps every point of a site's share of
# the region within the radius. A site is left out when the clusters of
# larger regions already reach all of its share, as at the ends of the
# streets. Empty rows are covered too, because clock, hold and antenna
# cells land in the channels beside the tile rows after this step.
proc lay_out {regions radius} {
    upvar 1 row_height row_height
    set sites {}
    set by_area {}
    foreach region $regions {
        lassign [centre_box $region] x0 x1 y0 y1
        lappend by_area [list [expr {($x1 - $x0) * ($y1 - $y0)}] $x0 $x1 $y0 $y1]
    }
    foreach region [lsort -real -decreasing -index 0 $by_area] {
        lassign $region area x0 x1 y0 y1
        set width  [expr {$x1 - $x0}]
        set height [expr {$y1 - $y0}]
        set best {}
        for {set rows 1} {$rows <= 20} {incr rows} {
            set half_pitch_y [expr {$height / $rows / 2}]
            if {$half_pitch_y >= $radius} {
                continue
            }
            set pitch_x [expr {2 * sqrt($radius * $radius - $half_pitch_y * $half_pitch_y)}]
            set columns [expr {max(1, int(ceil($width / $pitch_x)))}]
            if {$best eq "" || $rows * $columns < [lindex $best 0] * [lindex $best 1]} {
                set best [list $rows $columns]
            }
        }
        lassign $best rows columns
        set pitch_x [expr {$width / $columns}]
        set pitch_y [expr {$height / $rows}]
        for {set r 0} {$r < $rows} {incr r} {
            for {set c 0} {$c < $columns} {incr c} {
                set x [expr {$x0 + ($c + 0.5) * $pitch_x}]
                set y [expr {$y0 + ($r + 0.5) * $pitch_y}]
                set near  [lmap site $sites {
                    if {hypot([lindex $site 0] - $x, [lindex $site 1] - $y) > 3 * $radius} continue
                    set site
                }]
                set needed 0
                foreach fx {0.0 0.25 0.5 0.75 1.0} {
                    foreach fy {0.0 0.25 0.5 0.75 1.0} {
                        set px [expr {$x + ($fx - 0.5) * $pitch_x}]
                        set py [expr {$y + ($fy - 0.5) * $pitch_y}]
                        if {![covered $px $py $near $radius]} {
                            set needed 1
                        }
                    }
                }
                if {$needed} {
                    lappend sites [list $x $y]
                }
            }
        }
    }
    return $sites
}

# The share of spare cells is taken from the instances placed so far. The
# tree and the repairs add cells later, which SPARE_PERCENT allows for.
set instances 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        incr instances
    }
}
set wanted [expr {int(ceil($instances * $::env(SPARE_PERCENT) / 100.0 / 5))}]

# Where the distance rule needs fewer clusters than the share, the grid is
# drawn tighter until it holds enough of them
set radius $reach
set sites  [lay_out $regions $radius]
while {[llength $sites] < $wanted} {
    set radius [expr {$radius * 0.97}]
    set sites  [lay_out $regions $radius]
}
puts [format "spares: %d regions, %d clusters at a grid radius of %.1f um, %d wanted" \
    [llength $regions] [llength $sites] $radius $wanted]

# ------------------------------------------------------------------------------
# Refill weight registers
# ------------------------------------------------------------------------------

# The weight-select change needs about eight gates next to the effective
# weight registers, so every such register gets at least four clusters (16
# gates and 4 flip-flops) within reach. A register short of them gets a
# cluster of its own.
set weights {}
foreach inst [$block getInsts] {
    if {[string match {u_refill[./]eff_w_*} [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
        set box [$inst getBBox]
        lappend weights [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                              [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
}
if {[llength $weights] == 0} {
    utl::error FLW 121 "spares: no u_refill eff_w_* registers found"
}

proc nearby {point sites radius} {
    set count 0
    foreach site $sites {
        if {hypot([lindex $site 0] - [lindex $point 0], [lindex $site 1] - [lindex $point 1]) <= $radius} {
            incr count
        }
    }
    return $count
}

set added 0
foreach point $weights {
    while {[nearby $point $sites $reach] < 4} {
        lappend sites $point
        incr added
    }
}
puts "spares: [llength $weights] refill weight registers, $added clusters added beside them"

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# The spare flip-flops are leaves of the clk tree and join the scan chains
# when they are stitched, with the scan enable of the other flip-flops.
proc find_net {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 122 "spares: port $name has no net"
    }
    return $net
}

set clock_net [find_net clk]

# Each spare flip-flop takes the scan enable net of the nearest flip-flop.
# One spare branch across the whole block would be slow to buffer.
set scan_flops [dict values [dict create {*}$::env(SCAN_FLOP_MAP)]]
set bucket [expr {100 * $dbu}]
set enables {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_flops} {
        continue
    }
    lassign [$inst getLocation] x y
    dict lappend enables "[expr {$x / $bucket}] [expr {$y / $bucket}]" [list $x $y [[$inst findITerm SCE] getNet]]
}

proc nearest_enable {x y} {
    upvar 1 enables enables bucket bucket
    set best ""
    for {set ring 1} {$best eq "" && $ring < 40} {incr ring} {
        for {set i -$ring} {$i <= $ring} {incr i} {
            for {set j -$ring} {$j <= $ring} {incr j} {
                set key "[expr {$x / $bucket + $i}] [expr {$y / $bucket + $j}]"
                if {![dict exists $enables $key]} {
                    continue
                }
                foreach flop [dict get $enables $key] {
                    set distance [expr {hypot([lindex $flop 0] - $x, [lindex $flop 1] - $y)}]
                    if {$best eq "" || $distance < [lindex $best 0]} {
                        set best [list $distance [lindex $flop 2]]
                    }
                }
            }
        }
    }
    return [lindex $best 1]
}

# Two adjacent row segments that hold a cluster centred on x, the lower as
# near to y as possible
proc row_pair {x y width} {
    set fitting {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$x - $width / 2 >= [$box xMin] && $x + $width / 2 <= [$box xMax]} {
            dict set fitting [$box yMin] $row
        }
    }
    set best ""
    dict for {row_y row} $fitting {
        set above [expr {$row_y + [[$row getBBox] dy]}]
        if {![dict exists $fitting $above]} {
            continue
        }
        set distance [expr {abs($row_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $row [dict get $fitting $above]]
        }
    }
    if {$best eq ""} {
        utl::error FLW 123 "spares: no pair of rows for a cluster at x [ord::dbu_to_microns $x]"
    }
    return [lrange $best 1 2]
}

# One cluster takes two rows: the flip-flop and the high tie below, the
# gates and the low tie above
set kinds {
    flop   sg13g2_sdfrbpq_1 0
    high   sg13g2_tiehi     0
    nand   sg13g2_nand2_1   1
    nor    sg13g2_nor2_1    1
    inv    sg13g2_inv_1     1
    mux    sg13g2_mux2_1    1
    low    sg13g2_tielo     1
}
set low_pins  {nand {A B} nor {A B} inv A mux {A0 A1 S} flop D}
set high_pins {flop RESET_B}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set index 0
set fixed {}
foreach site $sites {
    lassign $site x y
    set rows [row_pair [expr {round($x * $dbu)}] [expr {round(($y - $row_height) * $dbu)}] [expr {20 * $dbu}]]

    set cells {}
    set widths {0 0}
    foreach {kind master_name row} $kinds {
        set master [$db findMaster $master_name]
        set inst   [odb::dbInst_create $block $master "spare_${index}_$kind"]
        dict set cells $kind [list $inst $row [lindex $widths $row]]
        lset widths $row [expr {[lindex $widths $row] + [$master getWidth]}]
    }

    # Place both rows centred on the site, on the site grid
    dict for {kind entry} $cells {
        lassign $entry inst row offset
        set row_obj [lindex $rows $row]
        set start [expr {round($x * $dbu) - [lindex $widths $row] / 2 + $offset}]
        set start [expr {(($start - [[$row_obj getBBox] xMin]) / $site_width) * $site_width + [[$row_obj getBBox] xMin]}]
        $inst setOrient [$row_obj getOrient]
        $inst setLocation $start [[$row_obj getBBox] yMin]
        $inst setPlacementStatus PLACED
    }

    # Ties
    set low_net  [odb::dbNet_create $block "spare_${index}_low_net"]
    set high_net [odb::dbNet_create $block "spare_${index}_high_net"]
    [[lindex [dict get $cells low] 0] findITerm L_LO] connect $low_net
    [[lindex [dict get $cells high] 0] findITerm L_HI] connect $high_net
    foreach {kind pins} $low_pins {
        foreach pin $pins {
            [[lindex [dict get $cells $kind] 0] findITerm $pin] connect $low_net
        }
    }
    foreach {kind pins} $high_pins {
        foreach pin $pins {
            [[lindex [dict get $cells $kind] 0] findITerm $pin] connect $high_net
        }
    }

    set flop [lindex [dict get $cells flop] 0]
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm SCE] connect [nearest_enable {*}[$flop getLocation]]

    lappend fixed {*}[lmap kind {nand nor inv mux high low} {lindex [dict get $cells $kind] 0}] $low_net $high_net
    incr index
}

# Gates, ties and their nets stay as built. The flip-flops are left free,
# because a fixed clock leaf stops the tree builder. The supplies go on
# first, since global_connect skips what is fixed.
global_connect
foreach object $fixed {
    $object setDoNotTouch 1
}
puts "spares: $index clusters, [expr {5 * $index}] spare cells on $instances instances"
