# ==============================================================================
# spare_reach.tcl  spare cell count, reach and map
# ==============================================================================

set reach_um       80.0
set share_pct      2.5
set refill_pattern {u_refill[./]eff_w_*}
set refill_needed  2
set failures       {}

proc stop {message} {
    puts "spare_reach: FAIL $message"
    exit 1
}

foreach name {SPARE_ODB SPARE_MAP} {
    if {![info exists ::env($name)]} {
        stop "$name is not set"
    }
}
if {![file exists $::env(SPARE_ODB)]} {
    stop "no database $::env(SPARE_ODB)"
}
if {[catch {read_db $::env(SPARE_ODB)} message]} {
    stop "read_db: $message"
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

set cells     {}
set spares    {}
set refill    {}
set counted   0
set unplaced  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
        continue
    }
    incr counted
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    set name [$inst getName]
    if {[string match spare_* $name] && ![string match sg13g2_tie* [$master getName]]} {
        lappend spares [list $name [$master getName] {*}[centre $inst]]
    }
    if {[string match $refill_pattern [string map {\\ {}} $name]]} {
        lappend refill [centre $inst]
    }
    if {![$master isBlock]} {
        lappend cells [list $name {*}[centre $inst]]
    }
}
if {$unplaced > 0} {
    stop "$unplaced instances are not placed"
}

set share [expr {100.0 * [llength $spares] / $counted}]
puts [format "spare_reach: %d spare cells of %d instances (%.2f%%), ties, fill and tap cells left out" [llength $spares] $counted $share]
if {$share < $share_pct} {
    lappend failures [format "spares are %.2f%% of the instances, below %.1f%%" $share $share_pct]
}
if {[llength $spares] == 0} {
    stop "no instance named spare_*"
}

# ------------------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------------------

# A cluster is the set of spares named spare_<cluster>_<kind>
set members [dict create]
for {set i 0} {$i < [llength $spares]} {incr i} {
    set name [lindex $spares $i 0]
    if {![regexp {^spare_(\d+)_} $name -> key]} {
        stop "spare $name is not named spare_<cluster>_<kind>"
    }
    dict lappend members $key $i
}

set clusters {}
set complete 0
foreach {key indices} $members {
    set x 0.0
    set y 0.0
    set kinds {}
    foreach i $indices {
        lassign [lindex $spares $i] -> master xi yi
        set x [expr {$x + $xi}]
        set y [expr {$y + $yi}]
        regexp {^sg13g2_([a-z0-9]+)_} $master -> kind
        lappend kinds $kind
    }
    set kinds [lsort -unique $kinds]
    if {[llength [lsearch -all -regexp $kinds {^(sdfrbpq|nand2|nor2|inv|mux2)$}]] == 5} {
        incr complete
    }
    lappend clusters [list [expr {$x / [llength $indices]}] [expr {$y / [llength $indices]}] $indices $key]
}
puts [format "spare_reach: %d clusters, %d of them with a scan flip-flop, NAND2, NOR2, inverter and MUX2" [llength $clusters] $complete]

# ------------------------------------------------------------------------------
# Reach
# ------------------------------------------------------------------------------

# Cluster centres in bins of reach_um. A cluster within reach of a cell lies
# in the cell's bin or one of its eight neighbours, so only cells with none
# there need the search over every cluster.
set bins [dict create]
foreach cluster $clusters {
    lassign $cluster x y
    dict lappend bins "[expr {int(floor($x / $reach_um))}] [expr {int(floor($y / $reach_um))}]" [list $x $y]
}

proc nearest {x y candidates} {
    set best 1e12
    foreach point $candidates {
        set d [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
        if {$d < $best} {
            set best $d
        }
    }
    return $best
}

set everything {}
foreach cluster $clusters {
    lappend everything [lrange $cluster 0 1]
}

set worst      0.0
set worst_cell ""
set beyond     0
foreach cell $cells {
    lassign $cell name x y
    set bx [expr {int(floor($x / $reach_um))}]
    set by [expr {int(floor($y / $reach_um))}]
    set candidates {}
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key "[expr {$bx + $dx}] [expr {$by + $dy}]"
            if {[dict exists $bins $key]} {
                lappend candidates {*}[dict get $bins $key]
            }
        }
    }
    set distance [nearest $x $y $candidates]
    if {$distance > $reach_um} {
        set distance [nearest $x $y $everything]
        incr beyond
    }
    if {$distance > $worst} {
        set worst      $distance
        set worst_cell [format "%s at (%.1f, %.1f)" $name $x $y]
    }
}
puts [format "spare_reach: largest distance to a cluster %.1f um, from %s" $worst $worst_cell]
puts [format "spare_reach: %d of %d cells beyond %.0f um" $beyond [llength $cells] $reach_um]
if {$worst > $reach_um} {
    lappend failures [format "a cell lies %.1f um from the nearest cluster, above %.0f um" $worst $reach_um]
}

# ------------------------------------------------------------------------------
# Refill weight registers
# ------------------------------------------------------------------------------

if {[llength $refill] == 0} {
    lappend failures "no register matches $refill_pattern"
} else {
    set near 0
    foreach cluster $clusters {
        lassign $cluster x y
        if {[nearest $x $y $refill] <= $reach_um} {
            incr near
        }
    }
    puts [format "spare_reach: %d clusters within %.0f um of the %d %s registers" $near $reach_um [llength $refill] $refill_pattern]
    if {$near < $refill_needed} {
        lappend failures "$near clusters near the refill weight registers, $refill_needed needed"
    }
}

# ------------------------------------------------------------------------------
# Spare map
# ------------------------------------------------------------------------------

if {[catch {open $::env(SPARE_MAP) w} map]} {
    stop "cannot write $::env(SPARE_MAP): $map"
}
puts $map "# spare map of [file tail $::env(SPARE_ODB)], written by scripts/spare_reach.tcl"
puts $map "cluster,instance,cell,x_um,y_um"
foreach cluster [lsort -integer -index 3 $clusters] {
    foreach i [lindex $cluster 2] {
        lassign [lindex $spares $i] name master x y
        puts $map [format "%d,%s,%s,%.2f,%.2f" [lindex $cluster 3] [string map {\\ {}} $name] $master $x $y]
    }
}
close $map
puts "spare_reach: spare map in $::env(SPARE_MAP)"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {[llength $failures] > 0} {
    puts "spare_reach: FAIL [join $failures {; }]"
    exit 1
}
puts "spare_reach: PASS every cell within $reach_um um of a cluster, spares at least $share_pct%"
