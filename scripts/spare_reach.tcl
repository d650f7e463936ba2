# ==============================================================================
# spare_reach.tcl  spare cell count, reach and map
# ==============================================================================

set reach_um       80.0
set share_pct      2.5
set refill_pattern {u_refill[./]eff_w_*}
set refill_count   16
set refill_needed  4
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

# A spare cell stays a spare while every input other than clock and scan is
# on its own cluster's tie nets. A cell that an ECO has wired in is logic.
proc is_free {inst index} {
    set ties [list spare_${index}_low_net spare_${index}_high_net]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SCD SCE}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni $ties} {
            return 0
        }
    }
    return 1
}

set cells     {}
set spares    {}
set used      {}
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
        if {![regexp {^spare_(\d+)_} $name -> index]} {
            stop "spare $name is not named spare_<cluster>_<kind>"
        }
        if {[is_free $inst $index]} {
            lappend spares [list $name [$master getName] {*}[centre $inst]]
        } else {
            lappend used $name
        }
    }
    if {[string match $refill_pattern [string map {\\ {}} $name]] && [$master findMTerm CLK] ne "NULL"} {
        lappend refill [list [string map {\\ {}} $name] {*}[centre $inst]]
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
if {[llength $used] > 0} {
    puts [format "spare_reach: %d spare cells wired into the logic are no longer counted: %s" [llength $used] [join [lsort -dictionary $used] " "]]
}
if {$share < $share_pct} {
    lappend failures [format "spares are %.2f%% of the instances, below %.1f%%" $share $share_pct]
}
if {[llength $spares] == 0} {
    stop "no instance named spare_*"
}

# ------------------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------------------

# A cluster is the set of free spares named spare_<cluster>_<kind>
set members [dict create]
for {set i 0} {$i < [llength $spares]} {incr i} {
    regexp {^spare_(\d+)_} [lindex $spares $i 0] -> key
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

if {[llength $refill] != $refill_count} {
    lappend failures "[llength $refill] registers match $refill_pattern, $refill_count expected"
}
if {[llength $refill] > 0} {
    puts ""
    puts [format "%-34s  %9s  %9s  %s" "refill weight register" "x (um)" "y (um)" [format "clusters within %.0f um" $reach_um]]
    set least      ""
    set least_name ""
    set short      {}
    foreach register [lsort -dictionary -index 0 $refill] {
        lassign $register name x y
        set near 0
        foreach cluster $clusters {
            if {hypot([lindex $cluster 0] - $x, [lindex $cluster 1] - $y) <= $reach_um} {
                incr near
            }
        }
        puts [format "%-34s  %9.1f  %9.1f  %d" $name $x $y $near]
        if {$least eq "" || $near < $least} {
            set least      $near
            set least_name $name
        }
        if {$near < $refill_needed} {
            lappend short "$name ($near)"
        }
    }
    puts ""
    puts [format "spare_reach: least %d clusters within %.0f um of a refill weight register, at %s, of %d registers" \
        $least $reach_um $least_name [llength $refill]]
    if {[llength $short] > 0} {
        lappend failures [format "%d refill weight registers have fewer than %d clusters within %.0f um: %s" \
            [llength $short] $refill_needed $reach_um [join $short {, }]]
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
puts [format "spare_reach: PASS every cell within %.0f um of a cluster, every refill weight register with at least %d, spares at least %.1f%%" \
    $reach_um $refill_needed $share_pct]
