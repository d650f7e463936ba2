# ==============================================================================
# clock_gates.tcl  clock gates split by the location of their registers
# ==============================================================================

# One clock gate can serve registers across the block, such as the detect
# stages at all four statistics macros. The tree builder then runs its
# branch from the gate across the die, which set the insertion delay. Each
# group of registers within SPLIT_GATE_RADIUS of one another gets its own
# copy of the gate, with the same clock and enable, next to it.
set db     [ord::get_db]
set block  [ord::get_db_block]
set radius [expr {$::env(SPLIT_GATE_RADIUS) * [$block getDbUnitsPerMicron]}]
set gates  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(CLOCK_GATE_CELLS)} {
        lappend gates $inst
    }
}

proc pin_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set copies 0
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
    set output [$gate findITerm GCLK]
    set net    [$output getNet]
    if {$net eq "NULL"} {
        continue
    }

    # Registers join the first group whose centre lies within the radius,
    # taken from west to east
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks [list $iterm {*}[pin_centre $iterm]]
        }
    }
    set groups {}
    foreach sink [lsort -integer -index 1 [lsort -integer -index 2 $sinks]] {
        lassign $sink iterm x y
        set joined 0
        for {set g 0} {$g < [llength $groups]} {incr g} {
            lassign [lindex $groups $g] sum_x sum_y members
            set count [llength $members]
            if {hypot($sum_x / $count - $x, $sum_y / $count - $y) <= $radius} {
                lset groups $g [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [concat $members [list $iterm]]]
                set joined 1
                break
            }
        }
        if {!$joined} {
            lappend groups [list $x $y [list $iterm]]
        }
    }
    if {[llength $groups] < 2} {
        continue
    }

    # The largest group keeps the gate. Each other group gets a copy.
    set groups [lsort -decreasing -command {apply {{a b} {expr {[llength [lindex $a 2]] - [llength [lindex $b 2]]}}}} $groups]
    set master [$gate getMaster]
    for {set g 1} {$g < [llength $groups]} {incr g} {
        lassign [lindex $groups $g] sum_x sum_y members
        set name  "[$gate getName]_copy$g"
        set copy  [odb::dbInst_create $block $master $name]
        set clock [odb::dbNet_create $block "[$net getName]_copy$g"]
        foreach pin {CLK GATE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }

        # Test enable from the scan enable branch of its own registers
        set enable [[$gate findITerm SCE] getNet]
        foreach iterm $members {
            set scan [[$iterm getInst] findITerm SCE]
            if {$scan ne "NULL"} {
                set enable [$scan getNet]
                break
            }
        }
        [$copy findITerm SCE] connect $enable
        [$copy findITerm GCLK] connect $clock
        foreach iterm $members {
            $iterm disconnect
            $iterm connect $clock
        }
        set count [llength $members]
        $copy setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $copy setPlacementStatus PLACED
        incr copies
    }

    # The gate moves to the centre of the registers it keeps
    lassign [lindex $groups 0] sum_x sum_y members
    set count [llength $members]
    $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

global_connect

puts "clock_gates: [llength $gates] gates, $copies copies added"
