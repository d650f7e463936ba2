# ==============================================================================
# clock_wires.tcl  clk net loads, delays and routed layers, one corner
# ==============================================================================

proc stop {message} {
    puts "clock_wires: FAIL $message"
    exit 1
}

foreach name {WIRES_ODB WIRES_SDC WIRES_CSV WIRES_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
foreach name {WIRES_ODB WIRES_SDC} {
    if {![file exists $::env($name)]} {
        stop "$name names no file"
    }
}

# ------------------------------------------------------------------------------
# Libraries and design
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] views.tcl]
set corner $::env(WIRES_CORNER)
foreach file [view_files $corner] {
    read_liberty $file
}
read_db  $::env(WIRES_ODB)
read_sdc $::env(WIRES_SDC)
unset_timing_derate

# Wires estimated the way the tree stage does, or extracted
if {[info exists ::env(WIRES_SPEF)] && $::env(WIRES_SPEF) ne ""} {
    if {![file exists $::env(WIRES_SPEF)]} {
        stop "WIRES_SPEF names no file"
    }
    read_spef $::env(WIRES_SPEF)
    set parasitics spef
} elseif {[info exists ::env(WIRES_GLOBAL_ROUTE)] && $::env(WIRES_GLOBAL_ROUTE) ne ""} {
    # Global routes of the database, with the flow's layers and capacities
    source $flow_home/platforms/ihp-sg13g2/setRC.tcl
    set ::env(MIN_ROUTING_LAYER) Metal2
    set ::env(MAX_ROUTING_LAYER) Metal5
    source $::env(WIRES_GLOBAL_ROUTE)
    global_route
    estimate_parasitics -global_routing
    set parasitics "global routes"
} else {
    set rc_file [expr {[info exists ::env(WIRES_RC)] && $::env(WIRES_RC) ne "" ? $::env(WIRES_RC) : "$flow_home/platforms/ihp-sg13g2/setRC.tcl"}]
    source $rc_file
    estimate_parasitics -placement
    set parasitics estimate
}
report_clock_latency -clocks [get_clocks clk] > /dev/null

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

# Latest rising clk arrival at a pin, in ns
proc arrival {pin} {
    set best ""
    foreach vertex [$pin vertices] {
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\d+ \S+ \^max (\S+) \^ \(clock} [$path tag] -> clock_name]} {
                continue
            }
            if {$clock_name ne "clk"} { continue }
            set value [expr {[$path arrival] * 1e9}]
            if {$best eq "" || $value > $best} { set best $value }
        }
        $paths finish
    }
    return $best
}

# Worst rising slew at a pin, in ns
proc slew {pin} {
    return [expr {[get_property $pin slew_max_rise] * 1.0}]
}

# Routed length of a net on each layer, in um
proc layer_lengths {net} {
    set lengths [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $lengths }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last {}
    for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
        if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
            if {$last ne ""} {
                set step [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
                dict incr lengths [[$decoder getLayer] getName] $step
            }
            set last $point
        } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set last {}
        }
    }
    return $lengths
}

# ------------------------------------------------------------------------------
# Nets of the tree
# ------------------------------------------------------------------------------

set block  [ord::get_db_block]
set micron [$block getDefUnits]
set scene  [sta::cmd_scene]
set layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set out    [open $::env(WIRES_CSV) w]
puts $out "net,kind,driver,master,loads,wire_pf,input_ns,driver_ns,load_min_ns,load_max_ns,driver_slew_ns,load_slew_ns,hpwl_um,[join $layers ,]"

set count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} { continue }
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL" || $sta_net eq ""} { continue }

    # Driver and loads
    set driver ""
    set master port
    set loads  {}
    set kinds  [dict create]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin  [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {[$iterm isOutputSignal]} {
            set driver $pin
            set master [[$inst getMaster] getName]
            continue
        }
        lappend loads $pin
        set name [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} {
            dict set kinds macro 1
        } elseif {[string match sg13g2_slgcp* $name]} {
            dict set kinds gate 1
        } elseif {[[$inst getMaster] findMTerm Q] ne "NULL"} {
            dict set kinds leaf 1
        } else {
            dict set kinds buffer 1
        }
    }
    if {$driver eq ""} {
        set port [get_ports -quiet [$net getName]]
        if {$port ne ""} { set driver [sta::get_port_pin $port] }
        dict set kinds root 1
    }
    if {[string match *delaybuf* [$net getName]] || ($driver ne "" && [string match *delaybuf* [get_full_name $driver]])} {
        dict set kinds chain 1
    }

    # Arrivals and slews at the driver's input and output and at the loads
    set input_time  ""
    set driver_time ""
    set driver_slew ""
    if {$driver ne ""} {
        set driver_time [arrival $driver]
        set driver_slew [slew $driver]
        if {$master ne "port"} {
            set inst [[sta::sta_to_db_pin $driver] getInst]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                    set input_time [arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
                }
            }
        }
    }
    set low  ""
    set high ""
    set load_slew ""
    foreach pin $loads {
        set value [arrival $pin]
        if {$value eq ""} { continue }
        if {$low eq "" || $value < $low} { set low $value }
        if {$high eq "" || $value > $high} { set high $value }
        set value [slew $pin]
        if {$load_slew eq "" || $value > $load_slew} { set load_slew $value }
    }

    # Pin bounding box
    set box [$net getTermBBox]
    set hpwl [expr {([$box dx] + [$box dy]) / double($micron)}]

    set lengths [layer_lengths $net]
    set row [list [$net getName] [join [lsort [dict keys $kinds]] +] \
        [expr {$driver eq "" ? "" : [get_full_name $driver]}] $master [llength $loads] \
        [format %.5f [expr {[$sta_net wire_capacitance $scene max] * 1e12}]] \
        $input_time $driver_time $low $high $driver_slew $load_slew [format %.1f $hpwl]]
    foreach layer $layers {
        lappend row [format %.1f [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] / double($micron) : 0}]]
    }
    puts $out [join $row ,]
    incr count
}

# Register clock pins
puts $out "#sinks"
foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
    puts $out "[get_full_name $pin],[arrival $pin]"
}
close $out
puts "clock_wires: $count clock nets, corner $corner, parasitics $parasitics"
