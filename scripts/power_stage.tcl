# ==============================================================================
# power_stage.tcl  workload power of a flow database at any stage
# ==============================================================================
# Estimates the typical power of POWER_DB with the pin activity of a signed-off
# netlist (POWER_ACTIVITY, the activity.tcl of a sign-off run), so that a
# change can be judged after the tree or global route. Pins of the new
# database take the activity of the pin of the same name. The clock network
# is built again by every flow run, so its pins take the activity of the
# clock or clock gate output above them. Parasitics come from POWER_SPEF if
# it is set, else from placement. Writes POWER_REPORT (totals by cell class)
# and POWER_INSTANCES (one line an instance).

proc stop {message} {
    puts "power_stage: FAIL, $message"
    exit 1
}

source [file join [file dirname [info script]] views.tcl]

foreach name {POWER_DB POWER_ACTIVITY POWER_REPORT POWER_INSTANCES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
foreach name {POWER_DB POWER_ACTIVITY} {
    if {![file readable $::env($name)]} {
        stop "$::env($name) cannot be read"
    }
}

# ------------------------------------------------------------------------------
# Design at typical
# ------------------------------------------------------------------------------

foreach file [view_files typ] {
    read_liberty $file
}
read_db $::env(POWER_DB)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints func.sdc]

if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
} else {
    source $flow_home/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Activity by name
# ------------------------------------------------------------------------------

namespace eval ::so {}
source $::env(POWER_ACTIVITY)

proc activity_of {name} {
    if {[info exists ::so::activity($name)]} {
        return $::so::activity($name)
    }
    return ""
}

# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------

# Walk down from each clock port. A clock gate passes on the activity of its
# own output in the reference run; buffers and inverters pass on what they
# receive.
array set class {}
array set above {}
set queue {}
foreach port {clk reg_clk} {
    set rate [activity_of $port]
    if {$rate eq ""} {
        stop "no activity for port $port"
    }
    lappend queue [list [[$block findBTerm $port] getNet] $rate $port 0]
}
set clock_pins 0
while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net rate gate depth
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set name   [$inst getName]
        set master [$inst getMaster]
        set pin    [get_pins -quiet "$name/[[$iterm getMTerm] getName]"]
        if {$pin ne ""} {
            sta::set_power_pin_activity $pin {*}$rate
            incr clock_pins
        }
        if {[info exists class($name)]} {
            continue
        }
        set above($name) [list $gate $depth]
        if {[$master isBlock]} {
            set class($name) macro
            continue
        }
        if {[string match sg13g2_*lgcp* [$master getName]]} {
            if {[[$iterm getMTerm] getName] ne "CLK"} {
                continue
            }
            set class($name) clock_gate
            set gated [activity_of "[string map {\\ {} / .} $name].GCLK"]
            if {$gated eq ""} {
                set gated $rate
            }
            set output [$inst findITerm GCLK]
            sta::set_power_pin_activity [get_pins "$name/GCLK"] {*}$gated
            if {[$output getNet] ne "NULL"} {
                lappend queue [list [$output getNet] $gated $name [expr {$depth + 1}]]
            }
            continue
        }
        if {[$master isSequential]} {
            set class($name) flop
            continue
        }
        set output ""
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                set output $term
            }
        }
        if {$output eq ""} {
            set class($name) clock_load
            continue
        }
        set class($name) clock_buffer
        sta::set_power_pin_activity [get_pins "$name/[[$output getMTerm] getName]"] {*}$rate
        lappend queue [list [$output getNet] $rate $gate [expr {$depth + 1}]]
    }
}

# ------------------------------------------------------------------------------
# Power by class
# ------------------------------------------------------------------------------

proc class_of {inst} {
    set name   [$inst getName]
    set master [$inst getMaster]
    set base   [lindex [split $name /] end]
    if {[info exists ::class($name)]} {
        return $::class($name)
    }
    if {[$master isBlock]} {
        return macro
    }
    if {[$master isSequential]} {
        return flop
    }
    if {[string match spare_* $base]} {
        return spare
    }
    if {[string match hold* $base]} {
        return hold_buffer
    }
    if {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
        return buffer
    }
    if {[regexp {^sg13g2_(fill|decap|antenna)} [$master getName]] || [$master getType] eq "CORE_WELLTAP"} {
        return fill
    }
    return logic
}

set instances [open $::env(POWER_INSTANCES) w]
puts $instances "instance\tcell\tclass\tclock_gate\tclock_depth\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
array set sum {}
array set count {}
foreach sta_inst [sta::network_leaf_instances] {
    if {[$sta_inst liberty_cell] eq "NULL"} {
        continue
    }
    set inst  [sta::sta_to_db_inst $sta_inst]
    set kind  [class_of $inst]
    set power [sta::instance_power $sta_inst [sta::cmd_scene]]
    set clocking {- -}
    if {[info exists above([$inst getName])]} {
        set clocking $above([$inst getName])
    }
    puts $instances [join [list [$inst getName] [[$inst getMaster] getName] $kind {*}$clocking {*}$power] \t]
    if {![info exists sum($kind)]} {
        set sum($kind)   {0 0 0 0}
        set count($kind) 0
    }
    set sum($kind) [lmap a $sum($kind) b $power {expr {$a + $b}}]
    incr count($kind)
}
close $instances

set report [open $::env(POWER_REPORT) w]
set total 0.0
puts $report [format "%-14s %7s %10s %10s %10s %10s" class count internal switching leakage total]
foreach kind [lsort [array names sum]] {
    lassign $sum($kind) internal switching leakage all
    set total [expr {$total + $all}]
    puts $report [format "%-14s %7d %10.3f %10.3f %10.4f %10.3f" $kind $count($kind) \
        [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$all * 1e3}]]
}
puts $report [format "%-14s %7s %10s %10s %10s %10.3f" total "" "" "" "" [expr {$total * 1e3}]]
puts $report "clock network pins annotated: $clock_pins"
close $report
puts [format "power_stage: %.3f mW" [expr {$total * 1e3}]]
