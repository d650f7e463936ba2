# ==============================================================================
# net_lengths.tcl  routed against global-routed length of the longest nets
# ==============================================================================

set net_count 20

proc stop {message} {
    puts "net_lengths: FAIL $message"
    exit 1
}

proc run {args} {
    if {[catch {uplevel 1 $args} message]} {
        stop "[lindex $args 0]: $message"
    }
}

foreach name {LENGTH_ODB LENGTH_GUIDE LENGTH_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
foreach name {LENGTH_ODB LENGTH_GUIDE} {
    if {![file exists $::env($name)]} {
        stop "$name names no file ($::env($name))"
    }
}

run read_db $::env(LENGTH_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Gcell grid
# ------------------------------------------------------------------------------

set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    stop "[file tail $::env(LENGTH_ODB)] has no gcell grid"
}
set die [$block getDieArea]

# Width of the gcell that starts and that ends at each grid line
proc gcell_widths {lines last} {
    set starts [dict create]
    set ends   [dict create]
    lappend lines $last
    for {set i 0} {$i < [llength $lines] - 1} {incr i} {
        set low  [lindex $lines $i]
        set high [lindex $lines [expr {$i + 1}]]
        dict set starts $low  [expr {$high - $low}]
        dict set ends   $high [expr {$high - $low}]
    }
    return [list $starts $ends]
}
lassign [gcell_widths [$grid getGridX] [$die xMax]] x_starts x_ends
lassign [gcell_widths [$grid getGridY] [$die yMax]] y_starts y_ends

# ------------------------------------------------------------------------------
# Global length from the guides
# ------------------------------------------------------------------------------

# A guide box covers a run of gcells on one layer, and the global router's
# wire runs between the centres of its end gcells. So a box counts its extent
# less half of each end gcell, and a box of one gcell (a via or a pin access)
# counts nothing. report_wire_length -global_route after read_guides was not
# used, since it counts the whole extent of each longer box.
set file [open $::env(LENGTH_GUIDE)]
set lines [split [read $file] \n]
close $file

set global_length [dict create]
set net ""
set line_number 0
foreach line $lines {
    incr line_number
    set line [string trim $line]
    if {$line eq "" || $line eq "("} {
        continue
    }
    if {$line eq ")"} {
        set net ""
        continue
    }
    if {$net eq ""} {
        set net $line
        dict set global_length $net 0
        continue
    }
    if {[llength $line] != 5 || ![string is integer -strict [lindex $line 0]]} {
        stop "unparsed guide line $line_number: '$line'"
    }
    lassign $line x0 y0 x1 y1 layer
    if {![dict exists $x_starts $x0] || ![dict exists $x_ends $x1]
            || ![dict exists $y_starts $y0] || ![dict exists $y_ends $y1]} {
        stop "guide line $line_number ($net) is off the gcell grid of [file tail $::env(LENGTH_ODB)], so the guides belong to another database"
    }
    set run [expr {$x1 - $x0 - ([dict get $x_starts $x0] + [dict get $x_ends $x1]) / 2.0
                   + $y1 - $y0 - ([dict get $y_starts $y0] + [dict get $y_ends $y1]) / 2.0}]
    dict set global_length $net [expr {[dict get $global_length $net] + $run / $dbu}]
}
if {[dict size $global_length] == 0} {
    stop "no guides in $::env(LENGTH_GUIDE)"
}

set foreign {}
foreach name [dict keys $global_length] {
    if {[$block findNet $name] eq "NULL"} {
        lappend foreign $name
    }
}
if {[llength $foreign] > 0} {
    stop "[llength $foreign] guided nets are not in [file tail $::env(LENGTH_ODB)], first [lindex $foreign 0], so the guides belong to another database"
}

# ------------------------------------------------------------------------------
# Routed length from the wires
# ------------------------------------------------------------------------------

# One line a net, and a warning for each net without wires
suppress_message GRT 239
suppress_message GRT 240
set wire_file [file tempfile wire_csv]
close $wire_file
run report_wire_length -net * -detailed_route -file $wire_csv
set file [open $wire_csv]
set lines [lrange [split [read $file] \n] 1 end]
close $file
file delete $wire_csv

set routed {}
set unguided 0
set routed_total 0.0
set global_total 0.0
foreach line $lines {
    if {$line eq ""} {
        continue
    }
    # Names keep their escapes, as in the guides, so the line is not read as a list
    if {![regexp {^drt: (\S+) ([0-9.eE+-]+) \d+\s*$} $line -> name length]} {
        stop "unparsed wire length line '$line'"
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        stop "report_wire_length names an unknown net $name"
    }
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    if {[dict exists $global_length $name]} {
        set routed_total [expr {$routed_total + $length}]
        set global_total [expr {$global_total + [dict get $global_length $name]}]
    } else {
        incr unguided
    }
    lappend routed [list $name $length $net]
}
if {[llength $routed] < $net_count} {
    stop "[llength $routed] routed signal nets found, fewer than $net_count"
}

# ------------------------------------------------------------------------------
# Longest nets
# ------------------------------------------------------------------------------

set rows {}
foreach entry [lrange [lsort -real -decreasing -index 1 $routed] 0 [expr {$net_count - 1}]] {
    lassign $entry name length net
    if {![dict exists $global_length $name]} {
        stop "$name has no guide in [file tail $::env(LENGTH_GUIDE)]"
    }
    set global [dict get $global_length $name]
    if {$global <= 0} {
        stop "$name has no global length (its guides stay within one gcell)"
    }

    # Antenna diodes are not loads
    set drivers {}
    set fanout 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            lappend drivers [[[$iterm getInst] getMaster] getName]
        } elseif {[$iterm isInputSignal]} {
            incr fanout
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend drivers "port [$bterm getName]"
        } else {
            incr fanout
        }
    }
    if {[llength $drivers] != 1} {
        stop "$name has [llength $drivers] drivers"
    }
    lappend rows [list [string map {\\ ""} $name] [lindex $drivers 0] $fanout $length $global [expr {$length / $global}]]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set name_width 3
set cell_width 11
foreach row $rows {
    set name_width [expr {max($name_width, [string length [lindex $row 0]])}]
    set cell_width [expr {max($cell_width, [string length [lindex $row 1]])}]
}
set format "%-${name_width}s  %-${cell_width}s  %6s  %11s  %11s  %6s"

set report [open $::env(LENGTH_REPORT) w]
puts $report "routed [file tail $::env(LENGTH_ODB)], guides [file tail $::env(LENGTH_GUIDE)]"
puts $report "global length runs between the centres of the end gcells of each guide box"
puts $report [format "%d routed signal nets, %d of them without a guide" [llength $routed] $unguided]
puts $report [format "guided signal nets in total: routed %.0f um, global %.0f um" $routed_total $global_total]
puts $report ""
puts $report [format $format net "driver cell" fanout "routed (um)" "global (um)" ratio]
foreach row $rows {
    lassign $row name cell fanout length global ratio
    puts $report [format $format $name $cell $fanout [format %.1f $length] [format %.1f $global] [format %.3f $ratio]]
}
close $report

set file [open $::env(LENGTH_REPORT)]
puts -nonewline [read $file]
close $file
puts ""
puts "net_lengths: $net_count longest signal nets written to $::env(LENGTH_REPORT)"
