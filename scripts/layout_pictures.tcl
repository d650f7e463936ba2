# ==============================================================================
# layout_pictures.tcl  placed, routed and clock tree pictures of a run
# ==============================================================================

# Run in the GUI with -exit, where an error ends the session with status 1
# and a plain exit does not pass its status on
proc stop {message} {
    error "layout_pictures: $message"
}

foreach name {PICTURE_VIEW PICTURE_ODB PICTURE_RUN PICTURE_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set view $::env(PICTURE_VIEW)
if {$view ni {placed routed clock}} {
    stop "PICTURE_VIEW is $view, not placed, routed or clock"
}
set odb_file $::env(PICTURE_ODB)
if {![file exists $odb_file]} {
    stop "no database $odb_file"
}
set run   $::env(PICTURE_RUN)
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 2000}]

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# The clock view times the tree at the slow corner on extracted wires, with
# the cell views of the flow's platform
if {$view eq "clock"} {
    foreach name {PICTURE_SDC PICTURE_SPEF PDK_ROOT} {
        if {![info exists ::env($name)] || ![file exists $::env($name)]} {
            stop "$name is not set or names no file"
        }
    }
    set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
    set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
    read_liberty $flow_home/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
        read_liberty $sram_libs/${sram}_slow_1p08V_125C.lib
    }
}

read_db $odb_file
set block [ord::get_db_block]

if {$view eq "clock"} {
    read_sdc  $::env(PICTURE_SDC)
    read_spef $::env(PICTURE_SPEF)
    unset_timing_derate
}

proc um {value} {
    return [ord::dbu_to_microns $value]
}

proc box_of {inst} {
    set box [$inst getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set die   [$block getDieArea]
set die_x [um [$die xMax]]
set die_y [um [$die yMax]]

# ------------------------------------------------------------------------------
# Display
# ------------------------------------------------------------------------------

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Labels" visible true
gui::set_display_controls "Rulers" visible true

if {$view eq "placed"} {
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
}
if {$view eq "routed"} {
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
}
if {$view eq "clock"} {
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Instances/StdCells/Clock tree/*" visible true
}

# Highlight groups of the GUI, in its own order
set colours {#00ff00 #ffff00 #00ffff #ff00ff #ff0000 #008000 #800080 #0000ff}
set macro_group 7

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set name [regsub {/u_macro$} [$inst getName] ""]
        dict set macros $name [box_of $inst]
        gui::highlight_inst [$inst getName] $macro_group
        lassign [box_of $inst] x0 y0 x1 y1
        add_label -position [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] -anchor center \
            -color white -size 12 $name
    }
}
if {[dict size $macros] == 0} {
    stop "no macro in [file tail $odb_file]"
}

proc macro_box {name} {
    upvar 1 macros macros
    if {![dict exists $macros $name]} {
        stop "no macro $name/u_macro"
    }
    return [dict get $macros $name]
}

# Extent of a row of macros
proc row_span {names} {
    upvar 1 macros macros
    set low 1e9
    set high -1e9
    foreach name $names {
        lassign [macro_box $name] - y0 - y1
        set low  [expr {min($low, $y0)}]
        set high [expr {max($high, $y1)}]
    }
    return [list $low $high]
}

# ------------------------------------------------------------------------------
# Legend and caption
# ------------------------------------------------------------------------------

# Picture area around the die, and the width of a character in um
set area  [list -120 -130 [expr {$die_x + 240}] [expr {$die_y + 90}]]
set scale [expr {$width / ([lindex $area 2] - [lindex $area 0])}]
set legend {}

proc legend_row {entries} {
    set char [expr {0.8 * 13 / $::scale}]
    set x 0.0
    foreach {text colour} $entries {
        add_label -position [list $x -70] -anchor "left center" -color $colour -size 13 "\u25a0"
        add_label -position [list [expr {$x + 2 * $char}] -70] -anchor "left center" -color white -size 13 $text
        set x [expr {$x + (5 + [string length $text]) * $char}]
    }
}

# ------------------------------------------------------------------------------
# Placed view
# ------------------------------------------------------------------------------

if {$view eq "placed"} {
    # Cells by the first part of their instance name
    set units {
        0  u_fft                                     u_fft
        1  u_input                                   u_input
        2  u_ola                                     u_ola
        3  {u_sched u_regs u_clk_reset u_reg_reset}  "u_sched, u_regs, resets"
        4  u_refill                                  u_refill
        5  u_tile                                    u_tile
        6  u_detect                                  u_detect
    }
    set group_of [dict create]
    foreach {group prefixes text} $units {
        foreach prefix $prefixes {
            dict set group_of $prefix $group
        }
        lappend legend $text [lindex $colours $group]
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set prefix [lindex [split [$inst getName] "/."] 0]
        if {[dict exists $group_of $prefix]} {
            gui::highlight_inst [$inst getName] [dict get $group_of $prefix]
        }
    }
    lappend legend "SRAM macros" [lindex $colours $macro_group] "top level (spares, tree, buffers)" "#a0a0a0"

    # Macro rows and the bands between them, measured between macro edges
    set rows [list \
        "south edge" {u_input/u_frame_ram u_fft/u_delay_ram64 u_fft/u_delay_ram128} \
        "row 1"      {u_tile/u_tile_ram0 u_tile/u_tile_ram1 u_ola/u_ola_ram} \
        "row 2"      {u_tile/u_tile_ram2 u_tile/u_tile_ram3 u_tile/u_tile_ram4} \
        "row 3"      {u_tile/u_tile_ram5 u_tile/u_tile_ram6 u_tile/u_tile_ram7} \
        "north edge" {u_detect/u_stat_ram0 u_detect/u_stat_ram1 u_detect/u_stat_ram2 u_detect/u_stat_ram3}]
    set spans [dict create]
    foreach {row names} $rows {
        dict set spans $row [row_span $names]
        lassign [dict get $spans $row] y0 y1
        add_label -position [list [expr {$die_x + 20}] [expr {($y0 + $y1) / 2}]] -anchor "left center" \
            -color white -size 12 $row
    }

    set bands {
        "FFT band"     "south edge" "row 1"
        "south street" "row 1"      "row 2"
        "north street" "row 3"      "north edge"
    }
    foreach {band below above} $bands {
        set y0 [lindex [dict get $spans $below] 1]
        set y1 [lindex [dict get $spans $above] 0]
        gui::add_ruler -40 $y0 -40 $y1 $band
    }

    # Channels across the macro rows, between macro edges
    lassign [dict get $spans "row 1"] y0 y1
    set y [expr {($y0 + $y1) / 2}]
    gui::add_ruler [lindex [macro_box u_tile/u_tile_ram1] 2] $y [lindex [macro_box u_ola/u_ola_ram] 0] $y spine
    set y [expr {([lindex [dict get $spans "row 2"] 1] + [lindex [dict get $spans "row 3"] 0]) / 2}]
    gui::add_ruler [lindex [macro_box u_tile/u_tile_ram2] 2] $y [lindex [macro_box u_tile/u_tile_ram3] 0] $y "west channel"
    gui::add_ruler [lindex [macro_box u_tile/u_tile_ram3] 2] $y [lindex [macro_box u_tile/u_tile_ram4] 0] $y "east channel"
}

# ------------------------------------------------------------------------------
# Routed view
# ------------------------------------------------------------------------------

# Layer colours as the GUI draws them at this scale
if {$view eq "routed"} {
    set legend [list Metal2 #e00000 Metal3 #08c100 Metal4 #c8f064 Metal5 #c31d54 \
        "SRAM macros" [lindex $colours $macro_group]]
}

# ------------------------------------------------------------------------------
# Clock view
# ------------------------------------------------------------------------------

# Every net of the tree is coloured by the late arrival of the rising clk
# edge at its driver, and so is the cell that drives it. The arrival
# property crashes the tool before timing is updated, so the latencies are
# reported first.
if {$view eq "clock"} {
    report_clock_latency -clocks clk > /dev/null

    set root [$block findNet clk]
    if {$root eq "NULL"} {
        stop "no net clk"
    }
    set queue [list $root]
    set tree_nets {}
    set drivers [dict create]
    set gates {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        lappend tree_nets $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            foreach output [$inst getITerms] {
                set next [$output getNet]
                if {[$output isOutputSignal] && $next ne "NULL" && [$next getSigType] eq "CLOCK"} {
                    lappend queue $next
                    dict set drivers [$next getName] [list $inst [$output getMTerm]]
                    if {[string match *slgcp* [[$inst getMaster] getName]]} {
                        lappend gates $inst
                    }
                }
            }
        }
    }

    # Bins of arrival, from the clock pin of the block
    set arrival [dict create]
    set latest 0.0
    foreach net $tree_nets {
        set name [$net getName]
        if {[dict exists $drivers $name]} {
            lassign [dict get $drivers $name] inst mterm
            set pin [get_pins [$inst getName]/[$mterm getName]]
            set time [get_property $pin arrival_max_rise]
        } else {
            set time 0.0
        }
        dict set arrival $name $time
        set latest [expr {max($latest, $time)}]
    }
    # Seven bins on a 0.1 ns grid, early to late in blue, cyan, dark green,
    # green, yellow, red and magenta
    set step  [expr {ceil($latest / 7 * 10) / 10.0}]
    set order {7 2 5 0 1 4 3}
    foreach net $tree_nets {
        set name  [$net getName]
        set bin   [expr {min(6, int([dict get $arrival $name] / $step))}]
        set group [lindex $order $bin]
        gui::highlight_net $name $group
        if {[dict exists $drivers $name]} {
            gui::highlight_inst [[lindex [dict get $drivers $name] 0] getName] $group
        }
    }
    for {set bin 0} {$bin < 7} {incr bin} {
        lappend legend [format "%.1f to %.1f ns" [expr {$bin * $step}] [expr {($bin + 1) * $step}]] \
            [lindex $colours [lindex $order $bin]]
    }

    # Clock gates as marks of their own
    foreach inst $gates {
        lassign [box_of $inst] x0 y0 x1 y1
        add_label -position [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] -anchor center \
            -color white -size 10 "\u00d7"
    }
    lappend legend "clock gate" white
    puts [format "layout_pictures: %d tree nets, %d clock gates, latest driver arrival %.3f ns" \
        [llength $tree_nets] [llength $gates] $latest]
}

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

set titles {
    placed "placed cells by unit"
    routed "signal and clock wires, power grid not drawn"
    clock  "clk tree by late arrival at each driver, slow corner, extracted wires"
}
set caption [format "oneida_rfi run %s, %s (%s), die %.2f x %.2f um" \
    $run [dict get $titles $view] [file tail $odb_file] $die_x $die_y]
add_label -position [list 0 [expr {$die_y + 45}]] -anchor "left center" -color white -size 16 $caption
legend_row $legend

save_image -area $area -width $width $::env(PICTURE_FILE)
puts "layout_pictures: $view view of run $run written to $::env(PICTURE_FILE)"
