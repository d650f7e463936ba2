# ==============================================================================
# macro_slacks.tcl  write, read and input hold slack of every SRAM
# ==============================================================================

set corners {slow fast}

proc stop {message} {
    puts "macro_slacks: FAIL $message"
    exit 1
}

proc run {args} {
    if {[catch {uplevel 1 $args} message]} {
        stop "[lindex $args 0]: $message"
    }
}

foreach name {MACRO_ODB MACRO_SDC SPEF_SLOW SPEF_FAST MACRO_REPORT PDK_ROOT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
foreach name {MACRO_ODB MACRO_SDC SPEF_SLOW SPEF_FAST} {
    if {![file exists $::env($name)]} {
        stop "$name names no file ($::env($name))"
    }
}

# ------------------------------------------------------------------------------
# Libraries and design
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] views.tcl]

read_views $corners

run read_db $::env(MACRO_ODB)
run read_spef -corner slow $::env(SPEF_SLOW)
run read_spef -corner fast $::env(SPEF_FAST)

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
run read_sdc $::env(MACRO_SDC)
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation

# ------------------------------------------------------------------------------
# Slacks
# ------------------------------------------------------------------------------

# Worst slack over both corners of the paths through a set of pins, or "-"
# where none is timed. Setup binds at slow and hold at fast.
proc worst {kind pins} {
    set best ""
    foreach pin $pins {
        set value [get_property $pin [expr {$kind eq "max" ? "slack_max" : "slack_min"}]]
        if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e10} {
            continue
        }
        if {$best eq "" || $value < $best} {
            set best $value
        }
    }
    if {$best eq ""} {
        return "-"
    }
    return [format %.3f $best]
}

set block [ord::get_db_block]
set out [open $::env(MACRO_REPORT) w]
puts $out [format "%-34s %-5s %8s %8s %8s" macro port write read input]
puts $out [format "%-34s %-5s %8s %8s %8s" "" "" setup setup hold]
set count 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach port {A B} {
        set inputs {}
        set outputs {}
        foreach iterm [$inst getITerms] {
            set name [[$iterm getMTerm] getName]
            if {![string match ${port}_* $name] || [string match ${port}_BIST* $name] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set pin [get_pins "[$inst getName]/$name"]
            if {[string match ${port}_DOUT* $name]} {
                lappend outputs $pin
            } elseif {[$iterm isInputSignal] && ![string match *_CLK $name]} {
                lappend inputs $pin
            }
        }
        if {[llength $inputs] == 0} {
            continue
        }
        set write [worst max $inputs]
        set read  [worst max $outputs]
        set hold  [worst min $inputs]
        puts $out [format "%-34s %-5s %8s %8s %8s" [$inst getName] $port $write $read $hold]
        incr count
    }
}
close $out
if {$count == 0} {
    stop "no macro port timed"
}
puts "macro_slacks: $count macro ports, report $::env(MACRO_REPORT)"
