# ==============================================================================
# port_slacks.tcl  worst setup and hold slack at every signal port
# ==============================================================================

set mode    func
set corners {slow fast}

proc stop {message} {
    puts "port_slacks: FAIL $message"
    exit 1
}

proc run {args} {
    if {[catch {uplevel 1 $args} message]} {
        stop "[lindex $args 0]: $message"
    }
}

foreach name {PORT_ODB PORT_SDC SPEF_SLOW SPEF_FAST PORT_REPORT PDK_ROOT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
foreach name {PORT_ODB PORT_SDC SPEF_SLOW SPEF_FAST} {
    if {![file exists $::env($name)]} {
        stop "$name names no file ($::env($name))"
    }
}

# ------------------------------------------------------------------------------
# Libraries and design
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] views.tcl]

read_views $corners

run read_db $::env(PORT_ODB)
run read_spef -corner slow $::env(SPEF_SLOW)
run read_spef -corner fast $::env(SPEF_FAST)

# SIGNOFF_MODE reads the constraints as sign-off does, with the test inputs
# held even where TIME_TEST_PORTS is set. Their port budgets take the mean
# arrival of the built tree only with ::clock_tree_built set.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
run read_sdc $::env(PORT_SDC)
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
puts "port_slacks: [file tail $::env(PORT_ODB)], [file tail $::env(PORT_SDC)] in mode $mode, propagated clocks"
puts "port_slacks: setup on [file tail $::env(SPEF_SLOW)], hold on [file tail $::env(SPEF_FAST)]"

# ------------------------------------------------------------------------------
# Reasons in the constraints
# ------------------------------------------------------------------------------

# The comment block above each set_case_analysis and set_false_path on ports
# is kept as that exception's reason. A block covers the commands up to the
# next blank line.
set reasons {}
set comment {}
set in_comment 0
set file [open $::env(PORT_SDC)]
foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq ""} {
        set comment {}
        set in_comment 0
        continue
    }
    if {[string match "#*" $line]} {
        if {!$in_comment} {
            set comment {}
            set in_comment 1
        }
        lappend comment [string trim [string range $line 1 end]]
        continue
    }
    set in_comment 0
    if {[regexp {^(set_case_analysis|set_false_path)\M.*\[get_ports \{?([^\]\}]*)\}?\]} $line -> command patterns]} {
        set names {}
        foreach pattern $patterns {
            foreach object [get_ports -quiet $pattern] {
                lappend names [get_full_name $object]
            }
        }
        lappend reasons [list $command $names [join $comment " "]]
    }
}
close $file

proc reason_for {port command} {
    foreach entry $::reasons {
        lassign $entry kind names text
        if {$kind eq $command && $port in $names} {
            return $text
        }
    }
    return ""
}

# ------------------------------------------------------------------------------
# Slack at each port
# ------------------------------------------------------------------------------

# The crossings between the asynchronous clocks are bounded by set_max_delay
suppress_message STA 1010

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

# Worst slack in ns of the paths from or to a port, or "" without one
proc worst_slack {direction port_object delay corner} {
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $side $port_object -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        return ""
    }
    set slack [[lindex $paths 0] slack]
    if {abs($slack) > 1e-6} {
        return ""
    }
    return [expr {$slack * 1e9}]
}

# A port with no path is accepted only where the constraints hold it at a
# constant, where it is constant through held inputs, or where the netlist
# has no logic behind it (a tie cell, or an input without a load)
set block    [ord::get_db_block]
set slacks   [dict create]
set all_bits [dict create]
set untimed  {}
set missing  {}
foreach port_object [get_ports *] {
    set port [get_full_name $port_object]
    if {$port in $clock_ports} {
        continue
    }
    set direction [get_property $port_object direction]
    if {$direction in {power ground}} {
        continue
    }
    if {$direction ni {input output}} {
        stop "$port has direction $direction"
    }
    if {[regexp {^(.*)\[(\d+)\]$} $port -> bus index]} {
        dict lappend all_bits $bus $index
    }
    set setup [worst_slack $direction $port_object max slow]
    set hold  [worst_slack $direction $port_object min fast]

    if {$setup eq "" && $hold eq ""} {
        set constant [sta::pin_sim_logic_value [sta::get_port_pin $port_object]]
        set bterm    [$block findBTerm $port]
        if {$bterm eq "NULL"} {
            stop "$port is not a pin of [file tail $::env(PORT_ODB)]"
        }
        set net      [$bterm getNet]
        set cells    {}
        foreach iterm [$net getITerms] {
            lappend cells [[[$iterm getInst] getMaster] getName]
        }
        set held [reason_for $port set_case_analysis]
        if {$held ne "" && $constant in {0 1}} {
            lappend untimed [list $port "held at $constant, \"$held\""]
        } elseif {$direction eq "input" && [llength $cells] == 0} {
            lappend untimed [list $port "no load in the netlist"]
        } elseif {$direction eq "output" && [llength $cells] == 1 && [string match *_tie* [lindex $cells 0]]} {
            lappend untimed [list $port "driven by [lindex $cells 0]"]
        } elseif {$constant in {0 1}} {
            lappend untimed [list $port "constant $constant through the inputs that the mode holds"]
        } else {
            lappend missing [list $port "setup and hold"]
        }
        continue
    }
    if {$hold eq "" && $setup ne ""} {
        set reason [reason_for $port set_false_path]
        if {$reason ne ""} {
            set hold "false path"
            dict set hold_reasons $port $reason
        }
    }
    if {$setup eq "" || $hold eq ""} {
        lappend missing [list $port [expr {$setup eq "" ? "setup" : "hold"}]]
        continue
    }
    dict set slacks $port [list $direction $setup $hold]
}

# ------------------------------------------------------------------------------
# Buses
# ------------------------------------------------------------------------------

proc worse {a b} {
    if {$a eq ""} { return $b }
    if {![string is double -strict $b]} { return $a }
    if {![string is double -strict $a]} { return $b }
    return [expr {min($a, $b)}]
}

set buses [dict create]
foreach {port figures} $slacks {
    lassign $figures direction setup hold
    set bus   $port
    set index ""
    regexp {^(.*)\[(\d+)\]$} $port -> bus index
    if {![dict exists $buses $bus]} {
        dict set buses $bus [list $direction {} "" ""]
    }
    lassign [dict get $buses $bus] direction indices bus_setup bus_hold
    if {$index ne ""} {
        lappend indices $index
    }
    dict set buses $bus [list $direction $indices [worse $bus_setup $setup] [worse $bus_hold $hold]]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

proc figure {value} {
    if {[string is double -strict $value]} {
        return [format %.3f $value]
    }
    return $value
}

set format "%-18s  %-9s  %5s  %15s  %15s"
set untimed [lsort -dictionary -index 0 $untimed]
set missing [lsort -dictionary -index 0 $missing]
set report [open $::env(PORT_REPORT) w]
puts $report "[file tail $::env(PORT_ODB)], mode $mode, propagated clocks"
puts $report "setup at slow with [file tail $::env(SPEF_SLOW)], hold at fast with [file tail $::env(SPEF_FAST)]"
puts $report ""
puts $report [format $format port direction timed "setup slow (ns)" "hold fast (ns)"]
foreach bus [lsort -dictionary [dict keys $buses]] {
    lassign [dict get $buses $bus] direction indices setup hold
    set name $bus
    set bits 1
    if {[llength $indices] > 0} {
        set width [lsort -integer [dict get $all_bits $bus]]
        set name  "$bus\[[lindex $width end]:[lindex $width 0]\]"
        set bits  "[llength $indices]/[llength $width]"
    }
    puts $report [format $format $name $direction $bits [figure $setup] [figure $hold]]
}
if {[info exists hold_reasons]} {
    puts $report ""
    puts $report "no hold check by the constraints:"
    foreach {port reason} $hold_reasons {
        puts $report "  $port: $reason"
    }
}
puts $report ""
puts $report "[llength $untimed] ports untimed in mode $mode:"
foreach entry $untimed {
    puts $report "  [lindex $entry 0]: [lindex $entry 1]"
}
if {[llength $missing] > 0} {
    puts $report ""
    puts $report "[llength $missing] ports without a timed path:"
    foreach entry $missing {
        puts $report "  [lindex $entry 0]: no [lindex $entry 1] path"
    }
}
close $report

set file [open $::env(PORT_REPORT)]
puts -nonewline [read $file]
close $file
puts ""

if {[dict size $slacks] == 0} {
    stop "no port has a timed path"
}
if {[llength $missing] > 0} {
    stop "[llength $missing] ports without a timed path, first [join [lindex $missing 0] {: no }]"
}
puts "port_slacks: [dict size $slacks] timed ports in [dict size $buses] rows written to $::env(PORT_REPORT)"
