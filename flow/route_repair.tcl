# ==============================================================================
# route_repair.tcl  repair on the routed wires, timed as at sign-off
# ==============================================================================

set results $::env(RESULTS_DIR)
set objects $::env(OBJECTS_DIR)
set reports $::env(REPORTS_DIR)
# The stage runs twice: as 5_4_route_repair on the detailed route, and as
# 5_6_clock_pin_repair on the clock pin stage's database (flow/flow.mk), with
# ROUTE_REPAIR_NAME set to clock_pin_repair. Each has its own database
# files, report and number of rounds (ROUTE_REPAIR_ROUNDS and
# CLOCK_PIN_REPAIR_ROUNDS), and the second leaves the clock tree as the
# clock pin stage left it.
set name    [expr {[info exists ::env(ROUTE_REPAIR_NAME)] ? $::env(ROUTE_REPAIR_NAME) : "route_repair"}]
if {$name eq "route_repair"} {
    set stage   5_4_route_repair
    set start   $results/5_3_fillcell.odb
    set clock_changes 1
} else {
    set stage   5_6_$name
    set start   $results/5_5_clock_pins.odb
    set clock_changes 0
}
set rounds_variable [string toupper $name]_ROUNDS
set rounds  [expr {[info exists ::env($rounds_variable)] ? $::env($rounds_variable) : 4}]
set status  [file join $objects $name.status]
# The figures of a round's input, written once it is timed and before its
# repair starts
set timed   [file join $objects $name.timed]

# ------------------------------------------------------------------------------
# Rounds
# ------------------------------------------------------------------------------

# Each round runs in an openroad session of its own, and every session ends
# by exit, since a return outside a procedure is an error in the main script.
# After a detailed route
# with antenna repair in the same session, repair_design stops on EST-0104
# (inconsistent parasitics state). A round times its input database, and
# then either repairs it and reroutes the changes into a database of its
# own, or, when nothing is left or the last round is reached, the stage ends
# on the best database that a round timed (fewest failing endpoints and
# pins, then the least negative slack): the fillers go back in and the
# stage's database is written. A round whose figures are worse than the
# round before still repairs: R12 and the trial rr13 ended on such a round
# with setup missed (-0.508 and -0.753 ns), while R13, whose second round
# was better by a little, went on and met setup two rounds later (run
# record 28).
if {![info exists ::env(ROUTE_REPAIR_ROUND)]} {
    file delete $reports/$stage.rpt
    set previous {}
    set input    $start
    set best     {}
    set best_figures {}
    for {set round 0} {$round <= $rounds} {incr round} {
        file delete $status $timed
        set failed [catch {
            exec env ROUTE_REPAIR_ROUND=$round ROUTE_REPAIR_PREVIOUS=$previous ROUTE_REPAIR_INPUT=$input \
                $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) [info script] \
                >@ stdout 2>@ stderr
        } message]
        # In run R11 the fourth round's session stopped on a segmentation
        # fault inside repair_timing's rebuffering (Rebuffer::rebufferPin).
        # A round whose session ends without its status runs once more
        # without rebuffering. Should that fail too, the stage ends on the
        # best database timed so far, or on the round's input if there is
        # none.
        if {$failed || ![file exists $status]} {
            puts "route_repair: round $round ended without a status ($message); once more without rebuffering"
            set report [open $::env(REPORTS_DIR)/$stage.rpt a]
            puts $report "route_repair round $round: session ended without a status ($message), run again without rebuffering"
            close $report
            file delete $status $timed
            set failed [catch {
                exec env ROUTE_REPAIR_ROUND=$round ROUTE_REPAIR_PREVIOUS=$previous ROUTE_REPAIR_INPUT=$input \
                    ROUTE_REPAIR_SAFE=1 $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
                    [info script] >@ stdout 2>@ stderr
            } message]
            if {$failed || ![file exists $status]} {
                puts "route_repair: round $round failed again ($message)"
                set report [open $::env(REPORTS_DIR)/$stage.rpt a]
                puts $report "route_repair round $round: session ended without a status again ($message), the stage ends on the best database"
                close $report
                # The round's input was timed before the fault: in run R18
                # the fourth session's input had -0.182 ns on 2 endpoints,
                # better than every database before it, and the stage ended
                # on the second round's (-0.404 ns on 4), since only a
                # round that ended had its figures kept. A timed input
                # therefore counts as the round's result.
                if {[file exists $timed]} {
                    set file [open $timed]
                    set figures [string trim [read $file]]
                    close $file
                    lassign $figures failing negative
                    if {$best eq "" || $failing < [lindex $best_figures 0] ||
                        ($failing == [lindex $best_figures 0] && $negative > [lindex $best_figures 1])} {
                        set best         $input
                        set best_figures $figures
                    }
                }
                if {$best eq ""} {
                    set best $input
                }
                break
            }
        }
        set file [open $status]
        set state [string trim [read $file]]
        close $file
        if {$state eq "done"} {
            exit
        }
        # "failing negative", or "last failing negative" from the last round
        set last [expr {[lindex $state 0] eq "last"}]
        set figures [expr {$last ? [lrange $state 1 2] : $state}]
        lassign $figures failing negative
        if {$best eq "" || $failing < [lindex $best_figures 0] ||
            ($failing == [lindex $best_figures 0] && $negative > [lindex $best_figures 1])} {
            set best         $input
            set best_figures $figures
        }
        if {$last} {
            break
        }
        set previous $figures
        set input    [file join $objects ${name}_round$round.odb]
    }
    puts "route_repair: ending on [file tail $best] ($best_figures)"
    set report [open $::env(REPORTS_DIR)/$stage.rpt a]
    puts $report "route_repair: the stage ends on [file tail $best], failing and negative slack $best_figures"
    close $report
    file delete $status
    exec env ROUTE_REPAIR_ROUND=finish ROUTE_REPAIR_INPUT=$best \
        $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) [info script] \
        >@ stdout 2>@ stderr
    set file [open $status]
    set state [string trim [read $file]]
    close $file
    if {$state ne "done"} {
        utl::error FLW 141 "route_repair: the last session ended without the stage's database"
    }
    exit
}

set round    $::env(ROUTE_REPAIR_ROUND)
set previous [expr {[info exists ::env(ROUTE_REPAIR_PREVIOUS)] ? $::env(ROUTE_REPAIR_PREVIOUS) : ""}]
set input    $::env(ROUTE_REPAIR_INPUT)
set working  [file join $objects ${name}_round$round.odb]

# ------------------------------------------------------------------------------
# Libraries and database
# ------------------------------------------------------------------------------

# Each scene picks its own corner's files, so they are read without a corner
foreach corner $::env(CORNERS) {
    foreach file $::env([string toupper $corner]_LIB_FILES) { read_liberty $file }
}
read_db $input
set block [ord::get_db_block]

source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# Repair needs the free sites, and the fillers go back in at the end
remove_fillers

proc finish_stage {} {
    global results stage status
    filler_placement $::env(FILL_CELLS)
    check_placement
    global_connect
    write_db $results/$stage.odb
    file copy -force $results/5_1_grt.sdc $results/$stage.sdc
    exec echo done > $status
}

if {$round eq "finish"} {
    finish_stage
    exit
}

# ------------------------------------------------------------------------------
# Timing view
# ------------------------------------------------------------------------------

# Sign-off times every mode at every corner in a session of its own. Here each
# pair is a scene of one session, so that repair sees all four at once. The
# first set_mode names the session's default mode.
set modes {func shift}
foreach mode $modes { set_mode $mode }
foreach mode $modes {
    foreach corner $::env(CORNERS) {
        define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
    }
}

# Layer values for the nets that repair changes. They are set once every
# scene exists, since each scene keeps a table of its own.
source $::env(PLATFORM_DIR)/setRC.tcl

# The kit's extraction rules are nominal only. Sign-off takes max RC at the
# slow corner and min RC at the fast one as the nominal capacitance times 1.12
# and 0.88, with resistance unscaled.
set capacitance_scale {slow 1.12 fast 0.88}

# Extraction reorders every wire of the database it runs on, and the router
# then misreads the zero-extension ends that it leaves at the centre of an
# SRAM pin or a port (DRT-1010). It therefore runs on a copy of the database,
# in a session of its own, and the routed wires stay as the router wrote them.
set copy   [file join $objects ${name}_rc.odb]
set script [file join $objects ${name}_rc.tcl]
write_db $copy

# adjust_rc scales by the ratio to the factor of its last call
set commands [list "read_db $copy" \
                   "define_process_corner -ext_model_index 0 X" \
                   "extract_parasitics -ext_model_file $::env(RCX_RULES)"]
foreach corner $::env(CORNERS) {
    set scale [dict get $capacitance_scale $corner]
    lappend commands "adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale" \
                     "write_spef [file join $objects ${name}_$corner.spef]"
}
set file [open $script w]
puts $file [join $commands \n]
close $file
exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $script >@ stdout 2>@ stderr

foreach corner $::env(CORNERS) {
    foreach mode $modes { read_spef -corner ${mode}_$corner [file join $objects ${name}_$corner.spef] }
}

# Every net keeps its extracted parasitics, and a net that repair changes gets
# a placement estimate instead. estimate_parasitics would replace all of them,
# so only the source is set.
est::set_parasitics_src placement

# Sign-off reads the committed constraints of each mode with SIGNOFF_MODE set,
# which holds the test inputs in the functional mode although the flow sets
# TIME_TEST_PORTS. The clocks are propagated, and recovery, removal and clock
# gating checks are on.
set ::clock_tree_built 1
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
foreach mode $modes {
    # set_scene calls a command that this build lacks
    sta::set_cmd_scene [sta::find_scene ${mode}_[lindex $::env(CORNERS) 0]]
    set ::env(SIGNOFF_MODE) $mode
    # The port budget helper refuses a port that already has a referenced
    # input delay, to avoid a timer crash. That record spans the session, and
    # each mode has constraints of its own, so it starts empty for each mode.
    if {[info exists ::clock_arrival::referenced]} { set ::clock_arrival::referenced {} }
    read_sdc [file join [file dirname $::env(PROJECT_SDC)] $mode.sdc]
    foreach clock [all_clocks] { set_propagated_clock $clock }
    set_operating_conditions -analysis_type on_chip_variation
}
unset ::env(SIGNOFF_MODE)

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

proc count_violations {scene kind} {
    sta::redirect_string_begin
    report_check_types -scenes $scene -$kind -violators -max_count 1000000 -no_line_splits
    return [regexp -all {\(VIOLATED\)} [sta::redirect_string_end]]
}

# Endpoints under ROUTE_REPAIR_SLACK_TARGET (ns) count as failing. In trial
# t19 the clock pin stage left the shift path into spare_293_flop at
# +0.008 ns of hold at fast, which a count from zero let through unrepaired.
proc count_endpoints {scene side} {
    set target [expr {[info exists ::env(ROUTE_REPAIR_SLACK_TARGET)] ? $::env(ROUTE_REPAIR_SLACK_TARGET) : 0}]
    set count 0
    foreach path [find_timing_paths -path_delay $side -scenes $scene -slack_max $target -group_path_count 1000000] {
        if {[$path slack] < $target * 1e-9} { incr count }
    }
    return $count
}

# Macro output nets loaded beyond ROUTE_REPAIR_MACRO_CAP (pF) at the slow
# corner. The SRAM views allow 0.064 pF on their outputs, and sign-off's
# extraction reads a little more than the flow's: R13 ended its routed repair
# with no capacitance miss, and sign-off then read 64.82 fF on
# u_detect/u_stat_ram3/u_macro/A_DOUT[27]. A macro output cannot be resized,
# so such a net counts as failing and gets a buffer beside the macro pin.
proc near_macro_nets {scene} {
    set nets {}
    if {![info exists ::env(ROUTE_REPAIR_MACRO_CAP)]} {
        return $nets
    }
    set limit [expr {$::env(ROUTE_REPAIR_MACRO_CAP) * 1e-12}]
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} { continue }
        set name [string map {[ \\[ ] \\]} [$inst getName]]
        foreach pin [get_pins -quiet $name/*] {
            if {[get_property $pin direction] ne "output"} { continue }
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} { continue }
            if {[$net capacitance [sta::find_scene $scene] max] > $limit} {
                lappend nets $net
            }
        }
    }
    return $nets
}

# A pin by its reported name: the instance part is escaped, and the pin part
# may be a bus bit of a macro
proc fix_pin {name} {
    set slash [string last / $name]
    set inst  [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]
    return [get_pins -quiet $inst/[string range $name [expr {$slash + 1}] end]]
}

# Nets whose driver at slow is within ROUTE_REPAIR_CAP_NEAR of its
# capacitance limit (a fraction, 0.95 for 5%), on the worst 500 pins of the
# scene. Sign-off's extraction reads a little more than the flow's: R18's
# routed repair ended with no capacitance miss, and sign-off read 300.59 fF
# against 300 fF on u_detect/step_m3[7] Q. Repair_design does not see it, as
# it sizes a net from the Steiner tree of its pins and not from its routed
# wire. Such a net counts as failing and gets a buffer beside its driver,
# unless the driver is a macro (near_macro_nets) or already as strong as that
# buffer.
proc near_cap_nets {scene} {
    set nets {}
    if {![info exists ::env(ROUTE_REPAIR_CAP_NEAR)]} {
        return $nets
    }
    sta::redirect_string_begin
    report_check_types -scenes $scene -max_capacitance -max_count 500 -no_line_splits
    foreach line [split [sta::redirect_string_end] \n] {
        if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\((MET|VIOLATED)\)} $line -> name limit cap]} {
            continue
        }
        if {$cap <= $::env(ROUTE_REPAIR_CAP_NEAR) * $limit} { continue }
        set pin [fix_pin $name]
        if {$pin eq ""} {
            utl::warn FLW 143 "route_repair: no pin $name"
            continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] getName] in {sg13g2_buf_8 sg13g2_buf_16}} { continue }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} { lappend nets $net }
    }
    return $nets
}

# One line a scene. The failing endpoints and pins and the summed negative
# slack over all scenes decide whether a round helped.
set failing  0
set negative 0.0
set report [open $reports/$stage.rpt a]
foreach scene [get_scenes] {
    set setup_wns [expr {[sta::worst_slack_scene $scene max] * 1e9}]
    set setup_tns [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]
    set hold_wns  [expr {[sta::worst_slack_scene $scene min] * 1e9}]
    set hold_tns  [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]
    set slew      [count_violations $scene max_slew]
    set cap       [count_violations $scene max_capacitance]
    set ends      [count_endpoints $scene max]
    set hold_ends [count_endpoints $scene min]
    set line [format "route_repair round %d %-10s setup %8.3f %9.2f (%d)  hold %7.3f %7.2f (%d)  slew %d  cap %d" \
                  $round $scene $setup_wns $setup_tns $ends $hold_wns $hold_tns $hold_ends $slew $cap]
    puts $line
    puts $report $line
    set near 0
    if {[string match *_slow $scene]} {
        set near [llength [near_macro_nets $scene]]
        if {$near > 0} {
            puts $report [format "route_repair round %d %-10s %d macro output nets over %s pF" \
                              $round $scene $near $::env(ROUTE_REPAIR_MACRO_CAP)]
        }
        set near_cap [llength [near_cap_nets $scene]]
        if {$near_cap > 0} {
            puts $report [format "route_repair round %d %-10s %d nets over %s of their capacitance limit" \
                              $round $scene $near_cap $::env(ROUTE_REPAIR_CAP_NEAR)]
        }
        incr near $near_cap
    }
    incr failing [expr {$ends + $hold_ends + $slew + $cap + $near}]
    set negative [expr {$negative + $setup_tns + $hold_tns}]
}

# Macro clock pins that lag the mean flip-flop arrival of clk in either
# corner count as failing (flow/macro_lag.tcl)
if {[info exists ::env(MACRO_CLOCK_LAG_MIN)]} {
    set lag_apply 0
    source [file join [file dirname [info script]] macro_lag.tcl]
    puts $report "route_repair round $round $lag_summary"
    incr failing $lag_count
}

# The clk skew on the extracted tree, which the clock trim below works on
if {[info exists ::env(CLOCK_TRIM_SKEW)]} {
    set trim_scene func_[lindex $::env(CORNERS) 0]
    set trim_apply 0
    source [file join [file dirname [info script]] clock_trim.tcl]
    puts $report "route_repair round $round $trim_summary"
}
close $report

# ------------------------------------------------------------------------------
# Stage result
# ------------------------------------------------------------------------------

exec echo $failing $negative > $timed

if {$previous ne "" && $failing >= [lindex $previous 0] && $negative <= [lindex $previous 1]} {
    puts "route_repair round $round: no better than the round before, repaired again"
}
if {$failing == 0} {
    finish_stage
    exit
}
if {$round == $rounds} {
    # The caller ends the stage on the best database timed
    exec echo last $failing $negative > $status
    exit
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Master, place and connections of every cell, to find what repair changed
proc snapshot {} {
    set cells {}
    foreach inst [$::block getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets [[$iterm getMTerm] getName] [$net getName]
            }
        }
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
    }
    return $cells
}

# Margins are small, since the view is sign-off's own. They cover the estimated
# wires of new cells until the next extraction.
set setup_margin 0.05
set hold_margin  0.03

# Route guides that read_db brings in are cleared first. In run R18 the
# fourth session's repair_timing stopped on a segmentation fault in the
# global router's dirty-net callback (grt::GlobalRouter::addDirtyNet, called
# from dbITerm::disconnect in a pin swap, and from a resize without pin
# swaps). On that session's input, with the guides cleared before
# repair_timing, the same repair ran through (trial x19). The global route
# below makes new guides for every net.
grt::clear_route_guides

set before [snapshot]

# Leaf balancing again, now on the extracted clock wires: the tree's own
# round ran on placement estimates, and extraction moves leaves apart. It
# runs in the first round only, on the functional mode at the slow corner,
# keeping the extracted parasitics of every other net. The new clock nets
# carry estimates until they are routed, so the later rounds repair data
# paths against a tree that no longer changes.
if {[info exists ::env(CLOCK_LEAF_SPREAD_ROUTED)] && $round == 0 && $clock_changes} {
    sta::set_cmd_scene [sta::find_scene func_[lindex $::env(CORNERS) 0]]
    set ::env(CLOCK_LEAF_SPREAD)  $::env(CLOCK_LEAF_SPREAD_ROUTED)
    set ::clock_balance_rounds    1
    set ::clock_balance_estimate  0
    set ::clock_balance_prefix    clock_balance_routed${round}
    source [file join [file dirname [info script]] clock_balance.tcl]
}

# Macro clock pins with less than MACRO_CLOCK_LAG_MIN of lead move up their
# buffer chains, ahead of the trim and of hold repair, which then sees the
# earlier macro clock at the macro's inputs
if {[info exists ::env(MACRO_CLOCK_LAG_MIN)]} {
    set lag_apply 1
    source [file join [file dirname [info script]] macro_lag.tcl]
    set report [open $reports/$stage.rpt a]
    foreach move $lag_moves {
        lassign $move name steps start leads
        puts $report [format "route_repair round %d macro_lag: %s up %d buffers, lead %s to %s ns" $round $name $steps \
                          [join [lmap value $start { format %.3f $value }] /] [join [lmap value $leads { format %.3f $value }] /]]
    }
    close $report
}

# Registers that the extracted tree clocks late lose delay buffers above them
# (flow/clock_trim.tcl), ahead of the repair, so that hold repair sees the
# trimmed tree. The changed clock nets are routed again with the rest.
if {[info exists ::env(CLOCK_TRIM_SKEW)] && $clock_changes} {
    set trim_apply 1
    source [file join [file dirname [info script]] clock_trim.tcl]
    set report [open $reports/$stage.rpt a]
    foreach entry $trim_removed {
        lassign $entry name net delay count
        puts $report [format "route_repair round %d clock_trim: %s removed, %.3f ns off %d registers" $round $name $delay $count]
    }
    foreach entry $trim_upsized {
        lassign $entry name original gain count
        puts $report [format "route_repair round %d clock_trim: %s from %s to %s, %.3f ns off the latest of %d registers" \
                          $round $name $original $trim_upsize_cell $gain $count]
    }
    puts $report "route_repair round $round $trim_summary"
    close $report
}

# Nets of every new, changed, moved or removed cell between two snapshots
proc changed_nets {before after} {
    set touched {}
    dict for {name state} $after {
        if {![dict exists $before $name]} {
            foreach {pin net} [lindex $state 3] { dict set touched $net 1 }
        } elseif {[dict get $before $name] ne $state} {
            foreach {pin net} [concat [lindex [dict get $before $name] 3] [lindex $state 3]] { dict set touched $net 1 }
        }
    }
    dict for {name state} $before {
        if {![dict exists $after $name]} {
            foreach {pin net} [lindex $state 3] { dict set touched $net 1 }
        }
    }
    return $touched
}

# Routed nets that repair cannot mend. Repair sizes and buffers a net from the
# Steiner tree of its pins, but a net whose pins lie on both sides of a tile
# row is routed round the row: in run R3, label_warm[1] had 1,503 um of wire
# between pins 225 um apart, and such nets kept 10 slew and 6 capacitance
# misses through three rounds. Before repair, while every net carries its
# extracted wire, a net that breaks a limit at slow gets a strong buffer
# beside its driver, which then drives only that buffer. So does a net on a
# failing setup path whose routed wire is over twice the half perimeter of its
# pins, or over 400 um long: such a wire is slow behind a weak driver however
# straight its route, and sizing in repair alone left these paths failing
# round after round. A driver that is as strong already is left to repair.
set fix_cell   sg13g2_buf_8
set fix_limit  200
set dbu        [$block getDbUnitsPerMicron]

proc fix_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc fix_half_perimeter {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} { return 0 }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Routed length of a net's wire in database units, summed over its segments
proc fix_wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set length 0
    set last {}
    for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
        if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
            if {$last ne ""} {
                set length [expr {$length + abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
            }
            set last $point
        } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set last {}
        }
    }
    return $length
}

set fix_nets {}
foreach scene [get_scenes] {
    if {![string match *_slow $scene]} { continue }
    foreach net [near_macro_nets $scene] {
        dict set fix_nets [sta::sta_to_db_net $net] [list macro_capacitance $net]
    }
    foreach net [near_cap_nets $scene] {
        dict set fix_nets [sta::sta_to_db_net $net] [list near_capacitance $net]
    }
    foreach kind {max_slew max_capacitance} {
        sta::redirect_string_begin
        report_check_types -scenes $scene -$kind -violators -max_count 1000000 -no_line_splits
        foreach line [split [sta::redirect_string_end] \n] {
            if {![string match *(VIOLATED)* $line]} { continue }
            set pin [fix_pin [lindex $line 0]]
            if {$pin eq ""} {
                utl::warn FLW 142 "route_repair: no pin [lindex $line 0]"
                continue
            }
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne ""} { dict set fix_nets [sta::sta_to_db_net $net] [list $kind $net] }
        }
    }
    foreach path [find_timing_paths -path_delay max -scenes $scene -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
        foreach pin [[$path path] pins] {
            if {[get_property $pin direction] ne "output"} { continue }
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} { continue }
            set db_net [sta::sta_to_db_net $net]
            if {$db_net eq "NULL" || [$db_net getWire] eq "NULL"} { continue }
            set routed [fix_wire_length $db_net]
            set span   [fix_half_perimeter $db_net]
            if {$routed > 2 * $span && $routed > 300 * $dbu} {
                dict set fix_nets $db_net [list setup $net]
            } elseif {$routed > 400 * $dbu} {
                dict set fix_nets $db_net [list setup_long $net]
            }
        }
    }
}
set fixed 0
set strong {sg13g2_buf_8 sg13g2_buf_16}
dict for {net entry} $fix_nets {
    lassign $entry reason sta_net
    if {$fixed >= $fix_limit} { break }
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} { continue }
    set driver [fix_driver $net]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] in $strong} { continue }
    set box [$driver getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -net $sta_net -buffer_cell $fix_cell -location [list $x $y] \
        -buffer_name route_fix_${round}_$fixed -net_name route_fix_net_${round}_$fixed
    puts "route_repair: $fix_cell beside the driver [[$driver getInst] getName] of [$net getName] ($reason)"
    incr fixed
}
puts "route_repair round [expr {$round + 1}]: $fixed nets buffered beside their drivers"

# Nets with partial parasitics in the extraction are routed again. In run R3
# one spare tie net kept a load pin on a wire piece that the extraction did
# not join to the rest, while the router and LVS took it as connected.
set partial {}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set lines [split [sta::redirect_string_end] \n]
set in_partial 0
foreach line $lines {
    if {[string match "Found * partially unannotated drivers*" $line]} {
        set in_partial 1
    } elseif {[string match "Found *" $line]} {
        set in_partial 0
    } elseif {$in_partial && [regexp {^ (\S+)$} $line -> driver_name]} {
        set pin [fix_pin $driver_name]
        if {$pin ne ""} { lappend partial [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName] }
    }
}
puts "route_repair round [expr {$round + 1}]: [llength $partial] nets with partial parasitics routed again"
# A buffer that repair adds drives a net that carries a placement estimate
# until the next extraction. In run R12, repair_design in the second round
# put an sg13g2_buf_1 on nine loads of the read_half fanout tree; routed, its net took 0.288 pF and a 1.81 ns edge, and setup went
# from -0.508 ns on 3 endpoints to -0.898 ns on 55, which ended the stage on
# the round before. The cells of ROUTE_REPAIR_DONT_USE are therefore barred
# from design and setup repair here, and allowed again for hold repair.
set weak_cells [expr {[info exists ::env(ROUTE_REPAIR_DONT_USE)] ? $::env(ROUTE_REPAIR_DONT_USE) : {}}]
if {[llength $weak_cells] > 0} {
    set_dont_use $weak_cells
}
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set safe_arguments [expr {[info exists ::env(ROUTE_REPAIR_SAFE)] ? {-skip_buffering} : {}}]
repair_timing -setup -setup_margin $setup_margin -repair_tns $::env(TNS_END_PERCENT) {*}$safe_arguments
if {[llength $weak_cells] > 0} {
    unset_dont_use $weak_cells
    set_dont_use $::env(DONT_USE_CELLS)
}
repair_timing -hold -hold_margin $hold_margin
set repaired [snapshot]

# Legalize only new and resized cells. Every other cell is locked.
set changed {}
dict for {name state} $repaired {
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [lindex $state 0]} {
        dict set changed $name 1
    }
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# ------------------------------------------------------------------------------
# Incremental routing
# ------------------------------------------------------------------------------

# Nets of every new, changed, moved or removed cell, and those with partial
# parasitics
set touched [changed_nets $before [snapshot]]
foreach name $partial { dict set touched $name 1 }
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "route_repair round [expr {$round + 1}]: [dict size $changed] cells changed, [dict size $touched] nets routed again"

# The global router routes the whole design again, which gives the changed
# nets new guides and leaves it a complete state for antenna repair. An
# incremental global route around the repairs stops repair_timing (GRT-0703),
# one started after them keeps the old guides of changed nets, and one given
# only those nets crashes antenna repair. The detailed router keeps every wire
# that is left.
global_route -congestion_report_file $reports/${stage}_congestion.rpt

set arguments [list -output_drc $reports/${stage}_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
                   -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$arguments
set iterations 0
while {[check_antennas] && $iterations < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$arguments
    incr iterations
}

# A channel opened after the detailed route cannot be closed (the timer
# reports no such channel), so the status goes out through echo
write_db $working
exec echo $failing $negative > $status
