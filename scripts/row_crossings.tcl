# ==============================================================================
# row_crossings.tcl  signal nets that cross each interior macro row
# ==============================================================================

# A net crosses a row when it has pins both south and north of it. Rows are
# the y spans that macros cover, merged where they overlap or touch within
# two halos, and the rows on the core edges are left out.
set database $::env(DATABASE)
read_db $database
set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set halo  20.0

set spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend spans [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
}
if {[llength $spans] == 0} {
    puts "row_crossings: FAIL no macros in $database"
    exit 1
}

set rows {}
foreach span [lsort -real -index 0 $spans] {
    lassign $span y0 y1
    if {[llength $rows] > 0 && $y0 <= [lindex $rows end 1] + 2 * $halo + 0.001} {
        lset rows end 1 [expr {max([lindex $rows end 1], $y1)}]
    } else {
        lappend rows [list $y0 $y1]
    }
}
set interior {}
foreach row $rows {
    lassign $row y0 y1
    if {$y0 > $core_y0 + 0.001 && $y1 < $core_y1 - 0.001} {
        lappend interior $row
    }
}

# Pin positions of every signal net
set counts [lrepeat [llength $interior] 0]
set clock_counts [lrepeat [llength $interior] 0]
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type in {POWER GROUND}} {
        continue
    }
    set low  1e9
    set high -1e9
    foreach iterm [$net getITerms] {
        if {![[$iterm getInst] isPlaced]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set y [ord::dbu_to_microns $y]
        set low  [expr {min($low, $y)}]
        set high [expr {max($high, $y)}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set low  [expr {min($low, $y)}]
        set high [expr {max($high, $y)}]
    }
    set index 0
    foreach row $interior {
        lassign $row y0 y1
        if {$low < $y0 && $high > $y1} {
            if {$type eq "CLOCK"} {
                lset clock_counts $index [expr {[lindex $clock_counts $index] + 1}]
            } else {
                lset counts $index [expr {[lindex $counts $index] + 1}]
            }
        }
        incr index
    }
}

puts "row_crossings: $database"
puts [format "%-6s %-22s %10s %10s" row "y (um)" signal clock]
set index 0
foreach row $interior {
    lassign $row y0 y1
    puts [format "%-6d %9.1f to %9.1f %10d %10d" [expr {$index + 1}] $y0 $y1 [lindex $counts $index] [lindex $clock_counts $index]]
    incr index
}
