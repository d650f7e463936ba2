# ==============================================================================
# respin_gates.tcl  spare cells used by each respin change
# ==============================================================================

set limit    30
set failures {}

proc stop {message} {
    puts "respin_gates: FAIL $message"
    exit 1
}

foreach name {GATES_BASE GATES_RESPIN GATES_MAP GATES_REPORT} {
    if {![info exists ::env($name)]} {
        stop "$name is not set"
    }
}
foreach name {GATES_BASE GATES_RESPIN GATES_MAP} {
    if {![file exists $::env($name)]} {
        stop "no file $::env($name)"
    }
}

proc load {path} {
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $path} message]} {
        stop "read_db $path: $message"
    }
    set block [[$db getChip] getBlock]
    return [list $block [$block getDbUnitsPerMicron]]
}

lassign [load $::env(GATES_BASE)] base dbu
lassign [load $::env(GATES_RESPIN)] respin respin_dbu
if {$dbu != $respin_dbu} {
    stop "database units differ ($dbu and $respin_dbu)"
}

# ------------------------------------------------------------------------------
# Spare map
# ------------------------------------------------------------------------------

set map {}
set stream [open $::env(GATES_MAP)]
set columns {}
while {[gets $stream line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
        continue
    }
    set fields [split $line ,]
    if {$columns eq ""} {
        set columns $fields
        foreach column {instance cell x_um y_um} {
            if {$column ni $columns} {
                stop "$::env(GATES_MAP) has no column $column"
            }
        }
        continue
    }
    set row {}
    foreach column $columns field $fields {
        dict set row $column $field
    }
    dict set map [dict get $row instance] $row
}
close $stream
if {[dict size $map] == 0} {
    stop "$::env(GATES_MAP) lists no spare cell"
}

# ------------------------------------------------------------------------------
# Changed connections
# ------------------------------------------------------------------------------

proc connections {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        dict set pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return $pins
}

set respin_names {}
foreach inst [$respin getInsts] {
    dict set respin_names [$inst getName] 1
}
foreach inst [$base getInsts] {
    if {![dict exists $respin_names [$inst getName]]} {
        lappend failures "[$inst getName] is missing from the respin"
    }
}

# A cell belongs to the change whose new nets (eco_a_*, eco_b_*) reach its
# changed pins
set changes {}
set existing {}
foreach inst [$respin getInsts] {
    set name [$inst getName]
    set old  [$base findInst $name]
    if {$old eq "NULL"} {
        lappend failures "$name is not in the base"
        continue
    }
    set before [connections $old]
    set after  [connections $inst]
    set moved  {}
    set owners {}
    dict for {pin net} $after {
        if {![dict exists $before $pin] || [dict get $before $pin] ne $net} {
            lappend moved "$pin [expr {[dict exists $before $pin] ? [dict get $before $pin] : {-}}] -> $net"
            if {[regexp {^eco_([a-z])_} $net -> change]} {
                dict set owners $change 1
            }
        }
    }
    if {[llength $moved] == 0} {
        continue
    }
    if {[dict size $owners] != 1} {
        lappend failures "$name changed ([join $moved {, }]) for no single change"
        continue
    }
    set change [dict keys $owners]
    set display [string map {\\ ""} $name]
    if {[dict exists $map $name]} {
        set row [dict get $map $name]
        if {[dict get $row cell] ne [[$inst getMaster] getName]} {
            lappend failures "$name is [[$inst getMaster] getName], the spare map says [dict get $row cell]"
        }
        dict lappend changes $change [list $display [dict get $row cell] [dict get $row x_um] [dict get $row y_um] $moved]
    } elseif {[string match spare_* $name]} {
        lappend failures "$name is not in the spare map"
    } else {
        dict lappend existing $change [list $display [[$inst getMaster] getName] $moved]
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

if {[catch {open $::env(GATES_REPORT) w} report]} {
    stop "cannot write $::env(GATES_REPORT): $report"
}

proc say {line} {
    puts $::report $line
    puts $line
}

say "respin_gates: [file tail $::env(GATES_RESPIN)] against [file tail $::env(GATES_BASE)], spare map [file tail $::env(GATES_MAP)]"
foreach change [lsort [dict keys [dict merge $changes $existing]]] {
    set spares [expr {[dict exists $changes $change] ? [dict get $changes $change] : {}}]
    say ""
    say "Change [string toupper $change]: [llength $spares] spare cells"
    say [format "  %-22s %-18s %10s %10s" instance cell x_um y_um]
    foreach entry [lsort -dictionary -index 0 $spares] {
        lassign $entry display cell x y
        say [format "  %-22s %-18s %10s %10s" $display $cell $x $y]
    }
    if {[dict exists $existing $change]} {
        say "  reconnected cells of the base:"
        foreach entry [lsort -dictionary -index 0 [dict get $existing $change]] {
            lassign $entry display cell moved
            say "    $display ($cell): [join $moved {, }]"
        }
    }
    if {[llength $spares] > $limit} {
        lappend failures "change [string toupper $change] uses [llength $spares] spare cells, over $limit"
    }
}
if {[dict size $changes] == 0} {
    lappend failures "no spare cell changed its connections"
}

say ""
if {[llength $failures] > 0} {
    say "respin_gates: FAIL [join $failures {; }]"
    close $report
    exit 1
}
say "respin_gates: PASS every change within $limit spare cells"
close $report
