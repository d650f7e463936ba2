# ==============================================================================
# clock_tree.tcl  clk insertion delay and skew at every sink
# ==============================================================================

set insertion_limit 3.0
set skew_limit      0.6
set corners         {slow fast}
set failures        {}

proc stop {message} {
    puts "clock_tree: FAIL $message"
    exit 1
}

proc run {args} {
    if {[catch {uplevel 1 $args} message]} {
        stop "[lindex $args 0]: $message"
    }
}

foreach name {CLOCK_ODB CLOCK_SDC} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        stop "$name is not set or names no file"
    }
}
if {![info exists ::env(PDK_ROOT)]} {
    stop "PDK_ROOT is not set"
}

# ------------------------------------------------------------------------------
# Libraries and design
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] views.tcl]

read_views $corners

run read_db  $::env(CLOCK_ODB)
run read_sdc $::env(CLOCK_SDC)

# Arrivals are the tree's own delays, so on-chip variation is taken out
unset_timing_derate

# Extracted parasitics come as one SPEF file a corner, or not at all
set spef_files {}
foreach corner $corners {
    set name SPEF_[string toupper $corner]
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        if {![file exists $::env($name)]} {
            stop "$name names no file"
        }
        dict set spef_files $corner $::env($name)
    }
}
if {[dict size $spef_files] == 1} {
    stop "a SPEF file is given for one corner only"
}
if {[dict size $spef_files] == 2} {
    foreach corner $corners {
        run read_spef -corner $corner [dict get $spef_files $corner]
    }
    set parasitics "from SPEF"
} else {
    set rc_file   $flow_home/platforms/ihp-sg13g2/setRC.tcl
    if {![file exists $rc_file]} {
        stop "no SPEF given and no wire model $rc_file"
    }
    run source $rc_file
    run estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "clock_tree: [file tail $::env(CLOCK_ODB)], parasitics $parasitics, no derate"

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

set clock [get_clocks -quiet clk]
if {$clock eq ""} {
    stop "the constraints define no clock clk"
}
set sinks [all_registers -clock $clock -clock_pins -edge_triggered]
if {[llength $sinks] == 0} {
    stop "clk reaches no register"
}

# Every flip-flop must have a clock
set clocked [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
    dict set clocked [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
}
set unclocked {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL" && ![dict exists $clocked [$inst getName]]} {
        lappend unclocked [$inst getName]
    }
}
if {[llength $unclocked] > 0} {
    lappend failures "[llength $unclocked] flip-flops have no clock, first [lindex $unclocked 0]"
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# Late and early arrival of the rising clk edge at a pin in each corner, in
# ns, from the timer's clock tags ("<id> <corner> ^max clk ^ (clock ...")
run report_clock_latency -clocks $clock > /dev/null
proc arrivals {pin} {
    set result [dict create]
    foreach vertex [$pin vertices] {
        foreach analysis {max min} {
            set paths [$vertex path_iterator rise $analysis]
            while {[$paths has_next]} {
                set path [$paths next]
                set tag  [$path tag]
                if {![regexp {^\d+ (\S+) \^(max|min) (\S+) \^ \(clock} $tag -> corner kind clock_name]} {
                    stop "unparsed clock tag '$tag' at [get_full_name $pin]"
                }
                if {$clock_name ne "clk"} {
                    continue
                }
                set value [expr {[$path arrival] * 1e9}]
                set key   "$corner $kind"
                if {![dict exists $result $key]
                        || ($kind eq "max" && $value > [dict get $result $key])
                        || ($kind eq "min" && $value < [dict get $result $key])} {
                    dict set result $key $value
                }
            }
            $paths finish
        }
    }
    return $result
}

# A spare flip-flop is unused while its D input is on its cluster's low tie
# net. Unused ones launch and capture nothing and stay out of the skew, and
# one that an ECO has wired in counts as any other flip-flop.
proc unused_spare {name} {
    if {![regexp {^(spare_(\d+)_flop)/} $name -> inst index]} {
        return 0
    }
    set net [[[[ord::get_db_block] findInst $inst] findITerm D] getNet]
    return [expr {$net ne "NULL" && [$net getName] eq "spare_${index}_low_net"}]
}

set registers 0
set macro_pins {}
set unused {}
set wired {}
set table [dict create]
foreach pin $sinks {
    set name  [get_full_name $pin]
    set macro [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]
    set times [arrivals $pin]
    foreach corner $corners {
        foreach kind {max min} {
            if {![dict exists $times "$corner $kind"]} {
                stop "$name has no $kind clk arrival in the $corner corner"
            }
        }
    }
    dict set table $name $times
    if {$macro} {
        lappend macro_pins $name
    } else {
        incr registers
    }
    if {[unused_spare $name]} {
        dict set unused $name 1
    } elseif {[string match spare_* $name]} {
        lappend wired $name
    }
}
puts [format "clock_tree: %d register clock pins and %d macro clock pins on clk" $registers [llength $macro_pins]]
puts [format "clock_tree: %d unused spare flip-flops left out of the skew, %d wired in and counted%s" \
    [dict size $unused] [llength $wired] [expr {[llength $wired] > 0 ? " ([join [lsort $wired] {, }])" : ""}]]

# ------------------------------------------------------------------------------
# Insertion and skew
# ------------------------------------------------------------------------------

# Insertion is the latest late arrival at any sink. Skew is taken over the
# flip-flop clock pins, unused spares aside: their latest late arrival less
# their earliest early arrival. Macro clock pins may lead the mean flip-flop
# arrival by 0 to 0.4 ns: a macro clock pin after that mean lags.
set macro_lead_limit 0.4
puts ""
puts [format "%-6s  %9s  %9s  %9s  %8s  %s" corner "min (ns)" "mean (ns)" "max (ns)" "skew" "latest and earliest flip-flop"]
foreach corner $corners {
    set low    1e9
    set high   -1e9
    set latest ""
    set reg_high -1e9
    set total  0.0
    set count  0
    foreach {name times} $table {
        set late  [dict get $times "$corner max"]
        set early [dict get $times "$corner min"]
        if {$late > $high} {
            set high   $late
            set latest $name
        }
        if {$name in $macro_pins || [dict exists $unused $name]} {
            continue
        }
        set total [expr {$total + $late}]
        incr count
        if {$early < $low} {
            set low $early
            set earliest $name
        }
        if {$late > $reg_high} {
            set reg_high $late
        }
    }
    set mean [expr {$total / $count}]
    set skew [expr {$reg_high - $low}]
    dict set register_mean $corner $mean
    dict set register_high $corner $reg_high
    puts [format "%-6s  %9.3f  %9.3f  %9.3f  %8.3f  %s, earliest %s" $corner $low $mean $high $skew $latest $earliest]
    if {$high > $insertion_limit} {
        lappend failures [format "insertion %.3f ns above %.1f ns in the %s corner" $high $insertion_limit $corner]
    }
    if {$skew > $skew_limit} {
        lappend failures [format "skew %.3f ns above %.1f ns in the %s corner" $skew $skew_limit $corner]
    }
}

puts ""
puts [format "%-48s  %9s  %9s  %9s  %9s" "macro clock pin, late arrival" "slow (ns)" "lead" "fast (ns)" "lead"]
foreach name [lsort $macro_pins] {
    set times [dict get $table $name]
    set line [format "%-48s" $name]
    foreach corner $corners {
        set late [dict get $times "$corner max"]
        set lead [expr {[dict get $register_mean $corner] - $late}]
        append line [format "  %9.3f  %9.3f" $late $lead]
        if {$lead > $macro_lead_limit} {
            lappend failures [format "%s leads the mean flip-flop by %.3f ns in the %s corner, more than %.1f ns" $name $lead $corner $macro_lead_limit]
        }
        if {$lead < 0} {
            lappend failures [format "%s lags the mean flip-flop by %.3f ns in the %s corner" $name [expr {-$lead}] $corner]
        }
    }
    puts $line
}

# ------------------------------------------------------------------------------
# Tree fanout
# ------------------------------------------------------------------------------

# Printed for the tree's designer only. The fanout limit itself is judged by
# sign-off on the final layout.
set widest 0
set widest_net ""
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads > $widest} {
        set widest     $loads
        set widest_net [$net getName]
    }
}
puts ""
puts "clock_tree: widest clock net $widest_net, fanout $widest"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

puts ""
if {[llength $failures] > 0} {
    puts "clock_tree: FAIL [join $failures {; }]"
    exit 1
}
puts "clock_tree: PASS insertion at most $insertion_limit ns, flip-flop skew at most $skew_limit ns and macro lead 0 to $macro_lead_limit ns in both corners"
