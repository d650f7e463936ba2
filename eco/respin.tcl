# ==============================================================================
# respin.tcl  metal-only respin of the routed base from spares
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set base_odb $::env(RESPIN_BASE)
set base_sdc [file rootname $base_odb].sdc
log_cmd read_db $base_odb
log_cmd read_sdc $base_sdc
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]

# The router follows every connection change from here on
source $::env(FASTROUTE_TCL)
log_cmd global_route -start_incremental

# ------------------------------------------------------------------------------
# Registers and spare clusters
# ------------------------------------------------------------------------------

# Registers go by their RTL names, with the escapes and the mapping suffix
# ($_DFF_PN0_) of the netlist taken off and the hierarchy written with dots,
# as flat and hierarchical synthesis name them differently. Tie cells that
# synthesis named after a register have no clock pin and are left out.
set registers {}
foreach inst [$block getInsts] {
    set name [string map {\\ "" / .} [$inst getName]]
    set end  [string first {$_} $name]
    if {$end > 0 && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
        dict set registers [string range $name 0 [expr {$end - 1}]] $inst
    }
}

proc register {name} {
    if {![dict exists $::registers $name]} {
        utl::error FLW 131 "respin: no register $name in the base"
    }
    return [dict get $::registers $name]
}

proc pin_net {name pin} {
    set net [[[register $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 132 "respin: $name/$pin is not connected"
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A cluster is free while its gates still hang on its low tie
set clusters {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_mux$} [$inst getName] -> index]} {
        dict set clusters $index [centre $inst]
    }
}
if {[dict size $clusters] == 0} {
    utl::error FLW 133 "respin: the base holds no spare clusters"
}

proc is_free {index} {
    set low [[$::block findNet spare_${index}_low_net] getName]
    foreach kind {nand nor inv mux} {
        foreach iterm [[$::block findInst spare_${index}_$kind] getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getNet] getName] ne $low} {
                return 0
            }
        }
    }
    return 1
}

# Nearest free cluster to a point, other than the clusters named
proc nearest_cluster_at {x y label {exclude {}}} {
    set best ""
    dict for {index point} $::clusters {
        if {$index in $exclude} { continue }
        set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
        if {($best eq "" || $distance < [lindex $best 1]) && [is_free $index]} {
            set best [list $index $distance]
        }
    }
    if {$best eq ""} {
        utl::error FLW 134 "respin: no free spare cluster left"
    }
    lassign $best index distance
    puts [format "respin: cluster %d, %.1f um from %s" $index [ord::dbu_to_microns [expr {round($distance)}]] $label]
    return $index
}

# Nearest free cluster to the mean position of some registers
proc nearest_cluster {names {exclude {}}} {
    set x 0
    set y 0
    foreach name $names {
        lassign [centre [register $name]] px py
        set x [expr {$x + $px / double([llength $names])}]
        set y [expr {$y + $py / double([llength $names])}]
    }
    return [nearest_cluster_at $x $y [join $names " "] $exclude]
}

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

# Every net that gains or loses a pin is routed again. Spares and their tie
# nets are dont_touch, which blocks connection changes, so it is lifted for
# the edit and put back afterwards.
set touched {}
set held {}
set used {}

proc release {object} {
    if {[$object isDoNotTouch]} {
        dict set ::held $object 1
        $object setDoNotTouch 0
    }
}

proc reconnect {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    release $inst
    release $net
    if {$old ne "NULL"} {
        release $old
        dict set ::touched [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::touched [$net getName] $net
}

proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        utl::error FLW 135 "respin: net $name exists already"
    }
    return [odb::dbNet_create $::block $name]
}

# One spare gate of a cluster onto a new output net, for the change that
# the net name starts with
proc gate {index kind output inputs} {
    set inst [$::block findInst spare_${index}_$kind]
    set net  [new_net $output]
    foreach {pin source} $inputs {
        reconnect $inst $pin $source
    }
    reconnect $inst [expr {$kind eq "mux" ? "X" : "Y"}] $net
    dict lappend ::used [lindex [split $output _] 1] [$inst getName]
    return $net
}

# ------------------------------------------------------------------------------
# Change A: full weight from the one clear neighbour
# ------------------------------------------------------------------------------

# Bit 7 of each effective weight also rises when the own cell is masked and
# exactly the other neighbour is masked. The old D net already holds the
# weight bit ANDed with the refill-enable, so a mux on the other neighbour's
# mask selects between it and the new term.
set own  [pin_net u_refill.mask_own Q]
set prev [pin_net u_refill.mask_prev Q]
set next [pin_net u_refill.mask_next Q]
set prev_old [pin_net {u_refill.eff_w_prev[7]} D]
set next_old [pin_net {u_refill.eff_w_next[7]} D]

set index [nearest_cluster {u_refill.eff_w_prev[7]}]
set own_clear  [gate $index inv eco_a_own_n [list A $own]]
set prev_clear [gate $index nor eco_a_prev_clear [list A $own_clear B $prev]]
set prev_bit   [gate $index mux eco_a_prev_weight [list S $next A0 $prev_old A1 $prev_clear]]
reconnect [register {u_refill.eff_w_prev[7]}] D $prev_bit

set index [nearest_cluster {u_refill.eff_w_next[7]}]
set next_clear [gate $index nor eco_a_next_clear [list A $own_clear B $next]]
set next_bit   [gate $index mux eco_a_next_weight [list S $prev A0 $next_old A1 $next_clear]]
reconnect [register {u_refill.eff_w_next[7]}] D $next_bit

# ------------------------------------------------------------------------------
# Change B: sticky zero-fill status bit
# ------------------------------------------------------------------------------

# Zero fill: a valid stage-1 cell with its own and both neighbour masks set.
# The mux gives the AND of the two neighbour masks.
set valid [pin_net u_refill.valid1 Q]
set index [nearest_cluster {u_refill.valid1 u_refill.mask_own u_refill.mask_prev u_refill.mask_next}]
set both_masked   [gate $index mux eco_b_both_masked [list S $prev A0 $prev A1 $next]]
set own_valid_n   [gate $index nand eco_b_own_valid_n [list A $valid B $own]]
set both_masked_n [gate $index inv eco_b_both_masked_n [list A $both_masked]]
set zero_fill     [gate $index nor eco_b_zero_fill [list A $own_valid_n B $both_masked_n]]
set zero_index    $index

# Status bit 3 on the cluster's flip-flop, which is already a clk leaf and a
# scan chain member. It takes the reset net of the status registers that has
# the fewest loads, because the nets with eight are at the kit's fanout limit.
# Where every one of them has eight, as in run R24, it takes the net with room
# whose driver is nearest to the flip-flop among the nets of the same buffer
# tree, from the tree's root down through its buffers.
set status_registers {{u_regs.status[0]} {u_regs.status[1]} {u_regs.status[2]} u_regs.status_read_clear}
proc input_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}
proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}
set reset ""
foreach name $status_registers {
    set net [pin_net $name RESET_B]
    if {$reset eq "" || [input_loads $net] < [input_loads $reset]} {
        set reset $net
    }
}

set clear [pin_net u_regs.status_read_clear Q]
set index [nearest_cluster $status_registers]
set flop    [$block findInst spare_${index}_flop]

if {[input_loads $reset] >= 8} {
    set root $reset
    while {[set driver [net_driver $root]] ne "NULL" && [is_buffer [$driver getInst]]} {
        set root [[[$driver getInst] findITerm A] getNet]
    }
    lassign [centre $flop] fx fy
    set queue [list $root]
    set best ""
    set best_distance ""
    while {[llength $queue] > 0} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set driver [net_driver $net]
        if {$driver ne "NULL" && [input_loads $net] < 8} {
            lassign [centre [$driver getInst]] dx dy
            set distance [expr {abs($dx - $fx) + abs($dy - $fy)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
                lappend queue [[[$iterm getInst] findITerm X] getNet]
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 144 "respin: no net of the status registers' reset tree has room under the fanout limit"
    }
    puts [format "respin: status bit 3 takes reset net %s (%d loads), %.0f um from its driver" [$best getName] \
              [input_loads $best] [ord::dbu_to_microns $best_distance]]
    set reset $best
}

# The zero fill runs from the refill to the register file. In run R3 its
# nor2_1 drove about 1.6 mm alone (3.716 ns of slew at slow against 2.507).
# Pairs of spare inverters from the clusters on the way split the wire into
# pieces of at most 600 um.
set piece  600.0
lassign [centre [$block findInst spare_${zero_index}_nor]] x0 y0
lassign [centre $flop] x1 y1
set length [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
set pieces [expr {int(ceil($length / $piece))}]
set stages [expr {2 * int(ceil(($pieces - 1) / 2.0))}]
puts [format "respin: zero fill over %.0f um, %d inverters on the way" $length $stages]
set exclude [list $index]
for {set stage 1} {$stage <= $stages} {incr stage} {
    set fraction [expr {$stage / double($stages + 1)}]
    set at [nearest_cluster_at [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}] \
                "[format %.2f $fraction] of the zero fill's way" $exclude]
    lappend exclude $at
    set zero_fill [gate $at inv eco_b_zero_fill_$stage [list A $zero_fill]]
}
set status  [[$flop findITerm Q] getNet]
set keep_n  [gate $index nor eco_b_status_keep_n [list A $status B $zero_fill]]
set keep    [gate $index inv eco_b_status_keep [list A $keep_n]]
set update  [gate $index mux eco_b_status_next [list S $clear A0 $keep A1 $zero_fill]]
reconnect $flop D $update
reconnect $flop RESET_B $reset
dict lappend used b [$flop getName]

# Read data bit 3 takes the new bit on a read of STATUS (0x10). The address
# bits that must be 0, and the write flag, are ORed four at a time.
proc any_of {index output a b c d} {
    set ab   [gate $index mux ${output}_ab [list S $a A0 $b A1 $a]]
    set ab_n [gate $index inv ${output}_ab_n [list A $ab]]
    set cd_n [gate $index nor ${output}_cd_n [list A $c B $d]]
    return [gate $index nand $output [list A $ab_n B $cd_n]]
}

set address {}
foreach bit {0 1 2 3 4 5 6 7} {
    lappend address [pin_net "u_regs.cap_addr\[$bit\]" Q]
}
set write [pin_net u_regs.cap_we Q]

set index [nearest_cluster {{u_regs.cap_addr[7]} {u_regs.cap_addr[6]} {u_regs.cap_addr[5]} {u_regs.cap_addr[0]}}]
set upper [any_of $index eco_b_address_high {*}[lmap bit {7 6 5 0} {lindex $address $bit}]]
set index [nearest_cluster {{u_regs.cap_addr[3]} {u_regs.cap_addr[2]} {u_regs.cap_addr[1]} u_regs.cap_we}]
set lower [any_of $index eco_b_address_low {*}[lmap bit {3 2 1} {lindex $address $bit}] $write]

set read_old [pin_net {u_regs.rdata_hold[3]} D]
set index    [nearest_cluster {{u_regs.rdata_hold[3]}}]
set others_n [gate $index nor eco_b_address_others_n [list A $upper B $lower]]
set read_n   [gate $index nand eco_b_status_read_n [list A $others_n B [lindex $address 4]]]
set read_bit [gate $index mux eco_b_read_bit [list S $read_n A0 $status A1 $read_old]]
reconnect [register {u_regs.rdata_hold[3]}] D $read_bit

proc count_used {} {
    dict for {change cells} $::used {
        puts [format "respin: change %s uses %d spare cells: %s" [string toupper $change] [llength $cells] [join $cells " "]]
        if {[llength $cells] > 30} {
            utl::error FLW 136 "respin: change [string toupper $change] needs more than 30 spare cells"
        }
    }
}

proc hold_again {} {
    foreach object [dict keys $::held] {
        $object setDoNotTouch 1
    }
    set ::held {}
}

count_used
hold_again

# ------------------------------------------------------------------------------
# Routing of the touched nets
# ------------------------------------------------------------------------------

# The router does not see metal fill, so the fill goes and is drawn again
# after routing, with the same rules
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
}

proc unroute {} {
    foreach {name net} $::touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
unroute
puts "respin: [dict size $touched] nets to route again"

# Layer assignment by resistance puts long nets on the upper layers, as the
# base's full global route has them. Without it, the incremental route gave
# u_refill/u_stage2_gate.enable (760 um from valid1 to its clock gate, on
# Metal5 in R7's base) 403 um of Metal3 guides; the detailed router drew it
# all on Metal3 with one short hop up to Metal5, which left 510 um of Metal3
# on the clock gate's side over the antenna ratio (255 against 200). With it,
# the same net's guides hold 814 um of Metal5 and 43 um of Metal3.
log_cmd global_route -end_incremental -resistance_aware -congestion_report_file $::env(REPORTS_DIR)/congestion_respin.rpt

# The detailed router also routes the clock trunks again, since they carry a
# non-default rule. Their rules stay on, so that new wires keep the double
# spacing from them. The tree's cells and sinks do not change.
log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1

# Antenna repair by layer jumpers first: a diode would be a new cell. Runs
# 14 and R3 left two antenna nets on the respin's own wires after it, R3 in
# three passes, so one pass is made and spare gate area takes the rest.
set iterations 0
while {[check_antennas] && $iterations < 1} {
    log_cmd repair_antennas -jumper_only
    log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
        -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1
    incr iterations
}
set antenna_report $::env(REPORTS_DIR)/drt_antennas.log
check_antennas -report_file $antenna_report

# Antenna repair by spare gate area, where jumpers left a gate over the ratio
# (run R3: spare_435_mux/S at 262.7 and a clock gate's GATE at 247.3, against
# 200). The ratio is the wire's area over the gate area that it reaches, so
# the inputs of the nand and the nor of the nearest free cluster join the net
# and four more gates divide it. Their outputs go on nets of their own with no
# load, named for the change whose spare cells the net feeds, so that the
# gate count of that change takes them. In run R7 the router left a base net
# over the ratio (u_refill/_2240_).
proc antenna_violations {report} {
    set found {}
    set net ""
    set pin ""
    set stream [open $report]
    while {[gets $stream line] >= 0} {
        if {[regexp {^Net:\s+(\S+)} $line -> net]} { continue }
        if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} { continue }
        if {[string match *(VIOLATED)* $line]} { dict set found $pin $net }
    }
    close $stream
    return $found
}

set violations [antenna_violations $antenna_report]
if {[dict size $violations] > 0} {
    log_cmd global_route -start_incremental
    set touched {}
    set count 0
    dict for {pin_name net_name} $violations {
        set net  [$block findNet $net_name]
        set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
        if {$net eq "NULL" || $inst eq "NULL"} {
            utl::error FLW 138 "respin: antenna pin $pin_name on $net_name is not in the layout"
        }
        set change ""
        foreach iterm [$net getITerms] {
            dict for {name cells} $used {
                if {[[$iterm getInst] getName] in $cells && ($change eq "" || [$iterm getInst] eq $inst)} {
                    set change $name
                }
            }
        }
        # A net of the base that the router took round the new wires feeds no
        # spare cell, so its gates count to the change with the fewest
        if {$change eq ""} {
            foreach {name cells} $used {
                if {$change eq "" || [llength $cells] < [llength [dict get $used $change]]} { set change $name }
            }
            puts "respin: antenna net $net_name of the base feeds no spare cell, its gates count to change [string toupper $change]"
        }
        if {$change eq ""} {
            utl::error FLW 139 "respin: antenna net $net_name feeds no spare cell of a change"
        }
        # The new inputs must leave the net within the kit's fanout limit of
        # 8 (run R7: a clock gate's enable net had 5 loads), and an input
        # left out stays on the cluster's low tie
        set room [expr {8 - ([llength [$net getITerms]] - 1)}]
        if {$room < 1} {
            utl::error FLW 140 "respin: antenna net $net_name has no room under the fanout limit"
        }
        set nand_inputs [lrange [list A $net B $net] 0 [expr {2 * min($room, 2) - 1}]]
        set nor_inputs  [lrange [list A $net B $net] 0 [expr {2 * min(max($room - 2, 0), 2) - 1}]]
        lassign [centre $inst] x y
        set index [nearest_cluster_at $x $y "the antenna pin $pin_name"]
        incr count
        gate $index nand eco_${change}_antenna_${count}_nand $nand_inputs
        if {[llength $nor_inputs] > 0} {
            gate $index nor eco_${change}_antenna_${count}_nor $nor_inputs
        }
    }
    count_used
    hold_again
    unroute
    puts "respin: [dict size $violations] antenna pins take spare gate area, [dict size $touched] nets to route again"
    log_cmd global_route -end_incremental -resistance_aware -congestion_report_file $::env(REPORTS_DIR)/congestion_respin_antenna.rpt
    log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
        -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1
    check_antennas -report_file $antenna_report
}

if {![design_is_routed]} {
    utl::error FLW 137 "respin: the design has unrouted nets"
}

# ------------------------------------------------------------------------------
# Fill and results
# ------------------------------------------------------------------------------

density_fill -rules $::env(FILL_CONFIG)

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $base_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
