# ==============================================================================
# hold_census.tcl  hold buffers sorted by the endpoint that needs them
# ==============================================================================

set corners {slow fast}
set here    [file dirname [file normalize [info script]]]

proc stop {message} {
    puts "hold_census: FAIL $message"
    exit 1
}

proc run {args} {
    if {[catch {uplevel 1 $args} result]} {
        stop "[lindex $args 0]: $result"
    }
    return $result
}

foreach name {HOLD_ODB SPEF_SLOW SPEF_FAST HOLD_REPORT HOLD_TABLE PDK_ROOT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
if {![info exists ::env(HOLD_SDC)] || $::env(HOLD_SDC) eq ""} {
    set ::env(HOLD_SDC) [file join [file dirname $here] constraints func.sdc]
}
foreach name {HOLD_ODB HOLD_SDC SPEF_SLOW SPEF_FAST} {
    if {![file exists $::env($name)]} {
        stop "$name names no file ($::env($name))"
    }
}
foreach name {HOLD_REPORT HOLD_TABLE} {
    if {![file isdirectory [file dirname $::env($name)]]} {
        stop "$name is in no existing folder ($::env($name))"
    }
}

# ------------------------------------------------------------------------------
# Libraries and design
# ------------------------------------------------------------------------------

source [file join $here views.tcl]

read_views $corners

run read_db $::env(HOLD_ODB)
run read_spef -corner slow $::env(SPEF_SLOW)
run read_spef -corner fast $::env(SPEF_FAST)

# The mode is the name of the constraints file, as sign-off names it. With
# SIGNOFF_MODE set, func.sdc holds the test inputs even where TIME_TEST_PORTS
# is set, and the port budgets take the built tree's mean arrival only with
# ::clock_tree_built set.
set mode [file rootname [file tail $::env(HOLD_SDC)]]
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
set sta_recovery_removal_checks_enabled 1
run read_sdc $::env(HOLD_SDC)
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation

# The crossings between the asynchronous clocks are bounded by set_max_delay
suppress_message STA 1010

set start_time [clock seconds]
puts "hold_census: [file tail $::env(HOLD_ODB)], [file tail $::env(HOLD_SDC)] in mode $mode, propagated clocks"

# ------------------------------------------------------------------------------
# Hold buffers
# ------------------------------------------------------------------------------

# Instance names are flat, and a name taken from a net can hold an escaped
# slash (clkbuf_0_u_regs\/hold_clk), which is no hierarchy step
proc leaf_name {name} {
    return [lindex [split [string map {\\/ \x01} $name] /] end]
}

set hold_buffers {}
set hold_masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match hold* [leaf_name [$inst getName]]]} {
        continue
    }
    if {![string match sg13g2_dlygate4sd* $master] && ![string match sg13g2_buf_* $master]} {
        continue
    }
    lappend hold_buffers [$inst getName]
    dict incr hold_masters $master
}
if {[llength $hold_buffers] == 0} {
    stop "no hold buffer (hold* of sg13g2_dlygate4sd* or sg13g2_buf_*) in [file tail $::env(HOLD_ODB)]"
}
puts "hold_census: [llength $hold_buffers] hold buffers ([join [lmap {master count} $hold_masters {list $count $master}] {, }])"

# ------------------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------------------

proc is_buffer {inst} {
    set cell [$inst liberty_cell]
    return [expr {$cell ne "NULL" && [$cell is_buffer]}]
}

proc pin_name {pin} {
    if {[$pin is_top_level_port]} {
        return [get_full_name $pin]
    }
    return "[[sta::sta_to_db_inst [$pin instance]] getName]/[$pin port_name]"
}

proc has_output {inst} {
    set pins [$inst pin_iterator]
    set result 0
    while {[$pins has_next]} {
        if {[[$pins next] is_driver]} {
            set result 1
            break
        }
    }
    $pins finish
    return $result
}

# The loads past any chain of buffers from the output of inst, as a dict of
# pin and the number of buffers passed on the way. Antenna diodes have no
# output and load nothing that times.
proc endpoints_of {inst} {
    set found   [dict create]
    set visited [dict create $inst 1]
    set front   [list $inst 0]
    while {[llength $front] > 0} {
        set next {}
        foreach {driver depth} $front {
            set output [$driver find_pin X]
            if {$output eq "NULL" || [$output net] eq "NULL"} {
                continue
            }
            set pins [$output connected_pin_iterator]
            while {[$pins has_next]} {
                set pin [$pins next]
                if {$pin eq $output || ![$pin is_load]} {
                    continue
                }
                if {[$pin is_top_level_port]} {
                    dict set found $pin $depth
                    continue
                }
                set load [$pin instance]
                set cell [$load liberty_cell]
                if {$cell eq "NULL" || ![has_output $load]} {
                    continue
                }
                if {[is_buffer $load]} {
                    if {![dict exists $visited $load]} {
                        dict set visited $load 1
                        lappend next $load [expr {$depth + 1}]
                    }
                    continue
                }
                if {![dict exists $found $pin]} {
                    dict set found $pin $depth
                }
            }
            $pins finish
        }
        set front $next
    }
    return $found
}

# Class and group of an endpoint pin
proc classify {pin} {
    if {[$pin is_top_level_port]} {
        return [list other "port"]
    }
    set inst   [$pin instance]
    set cell   [[$inst liberty_cell] name]
    set port   [$pin port_name]
    set base   [regsub {\[\d+\]$} $port {}]
    if {[string match RM_IHPSG13_* $cell]} {
        set name [[sta::sta_to_db_inst $inst] getName]
        if {[regexp {^([AB])_(MEN|WEN|REN)$} $base -> side]} {
            set base ${side}_control
        }
        return [list sram "$name $base"]
    }
    set flop [expr {[$inst find_pin CLK] ne "NULL" && [$inst find_pin Q] ne "NULL"}]
    set gate [expr {[$inst find_pin GCLK] ne "NULL"}]
    if {$flop && $port eq "SCD"} {
        return [list scan "SCD"]
    }
    if {$flop && $port eq "D"} {
        return [list data "D"]
    }
    if {$gate && $port eq "GATE"} {
        return [list enable "GATE"]
    }
    if {$port eq "RESET_B"} {
        return [list reset "RESET_B"]
    }
    return [list other "$cell $port"]
}

set buffer_endpoints [dict create]
set candidates       [dict create]
set unclassified     {}
foreach name $hold_buffers {
    set inst [sta::find_instance $name]
    if {$inst eq "NULL" || $inst eq ""} {
        lappend unclassified "$name (not in the timing network)"
        continue
    }
    set found [run endpoints_of $inst]
    if {[dict size $found] == 0} {
        lappend unclassified "$name (feeds no endpoint)"
        continue
    }
    dict set buffer_endpoints $name $found
    foreach pin [dict keys $found] {
        dict set candidates $pin 1
    }
}
puts "hold_census: [dict size $candidates] endpoints behind the hold buffers"

# ------------------------------------------------------------------------------
# Hold timing at each endpoint
# ------------------------------------------------------------------------------

proc ns {seconds} {
    return [format %.4f [expr {$seconds * 1e9}]]
}

# Early arrival of the rising edge of clock at a register clock pin, less
# the edge time. Every register, clock gate and macro here takes the rising
# edge.
proc clock_arrival {pin clock corner} {
    set result ""
    foreach vertex [$pin vertices] {
        set paths [$vertex path_iterator rise min]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock} [$path tag] -> path_corner path_clock mark]} {
                continue
            }
            if {$path_corner ne $corner || $path_clock ne $clock} {
                continue
            }
            set edge  [expr {$mark eq "^" ? "rise" : "fall"}]
            set value [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
            if {$result eq "" || $value < $result} {
                set result $value
            }
        }
        $paths finish
    }
    return $result
}

# The clock pin behind a register or macro output
proc launch_clock_pin {pin} {
    set result ""
    foreach vertex [$pin vertices] {
        set edges [$vertex in_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] eq "Reg Clk to Q"} {
                set result [$edge from_pin]
                break
            }
        }
        $edges finish
    }
    return $result
}

# Worst hold path of one corner at a check pin, or through a logic input.
# Returns slack, hold requirement, capture and launch arrival (ns, or - where
# there is none), the startpoint, the endpoint and the way the path was found.
proc hold_path {pin corner} {
    set way to
    set ends [find_timing_paths -path_delay min -to $pin -corner $corner -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0 && ![$pin is_top_level_port]} {
        set way through
        set ends [find_timing_paths -path_delay min -through $pin -corner $corner -group_path_count 1 -endpoint_path_count 1]
    }
    if {[llength $ends] == 0} {
        return [list - - - - - - none]
    }
    set worst [lindex $ends 0]
    foreach end $ends {
        if {[$end slack] < [$worst slack]} {
            set worst $end
        }
    }

    set requirement -
    set capture     -
    if {$way eq "to" && [$worst is_check]} {
        set requirement [ns [$worst margin]]
        set capture     [ns [$worst target_clk_delay]]
    }

    set start  [get_property -object_type path_end $worst startpoint]
    set clock  [get_property -object_type path_end $worst startpoint_clock]
    set launch -
    if {![$start is_top_level_port] && $clock ne "" && $clock ne "NULL"} {
        set clock_pin [launch_clock_pin $start]
        if {$clock_pin ne ""} {
            set arrival [clock_arrival $clock_pin [get_name $clock] $corner]
            if {$arrival ne ""} {
                set launch [ns $arrival]
            }
        }
    }
    return [list [ns [$worst slack]] $requirement $capture $launch [pin_name $start] [pin_name [$worst pin]] $way]
}

set timing [dict create]
foreach pin [dict keys $candidates] {
    foreach corner $corners {
        dict set timing $pin $corner [run hold_path $pin $corner]
    }
}

# Binding corner and slack, the smaller of the two
proc binding {pin} {
    set corner -
    set slack  -
    foreach name $::corners {
        set value [lindex [dict get $::timing $pin $name] 0]
        if {$value ne "-" && ($slack eq "-" || $value < $slack)} {
            set corner $name
            set slack  $value
        }
    }
    return [list $corner $slack]
}

# ------------------------------------------------------------------------------
# Assignment
# ------------------------------------------------------------------------------

# A buffer that feeds several endpoints goes to the one of worst hold slack.
# Endpoints without a hold path in this mode rank last, by name.
set assigned    [dict create]
set endpoint_of [dict create]
dict for {name found} $buffer_endpoints {
    set best       ""
    set best_slack ""
    foreach pin [lsort -command {apply {{a b} {string compare [pin_name $a] [pin_name $b]}}} [dict keys $found]] {
        set slack [lindex [binding $pin] 1]
        if {$best eq ""
                || ($slack ne "-" && ($best_slack eq "-" || $slack < $best_slack))} {
            set best       $pin
            set best_slack $slack
        }
    }
    dict set endpoint_of $name [list $best [dict get $found $best] [dict size $found]]
    dict lappend assigned $best $name
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

set columns {
    buffer master stage endpoints_reached endpoint class group
    slack_slow slack_fast binding
    hold_req_slow hold_req_fast capture_slow capture_fast launch_slow launch_fast
    startpoint path_end path
}
set table [open $::env(HOLD_TABLE) w]
puts $table [join $columns \t]
foreach name [lsort $hold_buffers] {
    if {![dict exists $endpoint_of $name]} {
        continue
    }
    lassign [dict get $endpoint_of $name] pin stage fanout
    lassign [classify $pin] class group
    lassign [dict get $timing $pin slow] slack_slow req_slow capture_slow launch_slow start end way
    lassign [dict get $timing $pin fast] slack_fast req_fast capture_fast launch_fast start_fast end_fast way_fast
    if {$start eq "-"} {
        set start $start_fast
        set end   $end_fast
        set way   $way_fast
    }
    set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
    puts $table [join [list $name $master $stage $fanout [pin_name $pin] $class $group \
        $slack_slow $slack_fast [lindex [binding $pin] 0] \
        $req_slow $req_fast $capture_slow $capture_fast $launch_slow $launch_fast $start $end $way] \t]
}
close $table

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

# Mean and minimum of a list that can hold "-"
proc summary {values} {
    set numbers [lsearch -all -inline -not -exact $values -]
    if {[llength $numbers] == 0} {
        return [list - -]
    }
    set mean [expr {[tcl::mathop::+ {*}$numbers] / double([llength $numbers])}]
    return [list [format %.3f $mean] [format %.3f [tcl::mathfunc::min {*}$numbers]]]
}

# Rows by class, sram by macro and pin group, other by cell and pin
set class_order {sram scan data enable reset other}
set row_pins    [dict create]
set row_buffers [dict create]
foreach class $class_order {
    dict set row_pins    $class {}
    dict set row_buffers $class 0
}
dict for {pin names} $assigned {
    lassign [classify $pin] class group
    set keys [list $class]
    if {$class in {sram other}} {
        lappend keys "$class $group"
    }
    foreach key $keys {
        dict set  row_pins    $key $pin 1
        dict incr row_buffers $key [llength $names]
    }
}

proc row_rank {row} {
    set class [lindex $row 0]
    return [format "%d %d %s" [lsearch $::class_order $class] [expr {$row ne $class}] $row]
}
set row_names [lsort -command {apply {{a b} {string compare [row_rank $a] [row_rank $b]}}} [dict keys $row_pins]]

set report [open $::env(HOLD_REPORT) w]
puts $report "Hold buffer census of [file tail $::env(HOLD_ODB)]"
puts $report ""
puts $report "  database      $::env(HOLD_ODB)"
puts $report "  constraints   $::env(HOLD_SDC) (mode $mode)"
puts $report "  slow SPEF     $::env(SPEF_SLOW)"
puts $report "  fast SPEF     $::env(SPEF_FAST)"
puts $report "  hold buffers  [llength $hold_buffers] ([join [lmap {master count} $hold_masters {list $count $master}] {, }])"
puts $report "  endpoints     [dict size $candidates] reached, [dict size $assigned] assigned"
puts $report ""
puts $report "Each buffer is counted once, at the endpoint of worst hold slack past its"
puts $report "chain of buffers. Slacks are the worst over rise and fall, in ns, with the"
puts $report "derates of the constraints and the extracted parasitics. Capture is the"
puts $report "late clock arrival at the endpoint's clock pin, launch the early arrival"
puts $report "at the clock pin of the worst path's startpoint, both at fast. A '-' marks"
puts $report "a figure that does not exist: an endpoint without a hold path in this mode,"
puts $report "a logic input or output port (no capture clock pin and no library hold"
puts $report "time), or a startpoint at an input port (no launch clock pin)."
puts $report ""

set format "%-44s %7s %6s %8s %8s %8s %8s %5s %5s %5s %8s %8s %8s"
puts $report [format $format row buffers ends "mean slw" "min slw" "mean fst" "min fst" slow fast none "capture" "launch" "hold req"]
puts $report [format $format "" "" "" (ns) (ns) (ns) (ns) bind bind bind "fast" "fast" "fast"]
set total_buffers 0
foreach row $row_names {
    set pins [dict keys [dict get $row_pins $row]]
    set slow {}
    set fast {}
    set capture {}
    set launch {}
    set requirement {}
    set bind [dict create slow 0 fast 0 - 0]
    foreach pin $pins {
        lappend slow        [lindex [dict get $timing $pin slow] 0]
        lappend fast        [lindex [dict get $timing $pin fast] 0]
        lappend requirement [lindex [dict get $timing $pin fast] 1]
        lappend capture     [lindex [dict get $timing $pin fast] 2]
        lappend launch      [lindex [dict get $timing $pin fast] 3]
        dict incr bind [lindex [binding $pin] 0]
    }
    set label [expr {$row eq [lindex $row 0] ? $row : "  [lrange $row 1 end]"}]
    if {$row eq [lindex $row 0]} {
        incr total_buffers [dict get $row_buffers $row]
    }
    puts $report [format $format $label [dict get $row_buffers $row] [llength $pins] \
        {*}[summary $slow] {*}[summary $fast] [dict get $bind slow] [dict get $bind fast] [dict get $bind -] \
        [lindex [summary $capture] 0] [lindex [summary $launch] 0] [lindex [summary $requirement] 0]]
}
puts $report [format "%-44s %7d" total $total_buffers]
puts $report ""

puts $report "Endpoints with the most hold buffers."
puts $report ""
set ranked {}
dict for {pin names} $assigned {
    lappend ranked [list [llength $names] [pin_name $pin] $pin]
}
set ranked [lsort -integer -decreasing -index 0 [lsort -dictionary -index 1 $ranked]]
set format "%-56s %7s %-8s %-28s %8s %8s %-5s %s"
puts $report [format $format endpoint buffers class group "slow" "fast" bind startpoint]
foreach entry [lrange $ranked 0 19] {
    lassign $entry count name pin
    lassign [classify $pin] class group
    set start [lindex [dict get $timing $pin fast] 4]
    if {$start eq "-"} {
        set start [lindex [dict get $timing $pin slow] 4]
    }
    puts $report [format $format $name $count $class $group \
        [lindex [dict get $timing $pin slow] 0] [lindex [dict get $timing $pin fast] 0] [lindex [binding $pin] 0] $start]
}
puts $report ""

if {[llength $unclassified] > 0} {
    set verdict "hold_census: FAIL [llength $unclassified] of [llength $hold_buffers] hold buffers unclassified, first [lindex $unclassified 0]"
} elseif {$total_buffers != [llength $hold_buffers]} {
    set verdict "hold_census: FAIL the table counts $total_buffers buffers of [llength $hold_buffers]"
} else {
    set verdict "hold_census: PASS [llength $hold_buffers] hold buffers on [dict size $assigned] endpoints in mode $mode"
}
puts $report $verdict
close $report

puts "hold_census: timing and report in [expr {[clock seconds] - $start_time}] s"
puts "hold_census: report $::env(HOLD_REPORT), table $::env(HOLD_TABLE)"
puts $verdict
if {![string match "hold_census: PASS*" $verdict]} {
    exit 1
}
