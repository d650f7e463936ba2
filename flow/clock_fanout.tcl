# ==============================================================================
# clock_fanout.tcl  clock buffers over the fanout limit split by location
# ==============================================================================

# Where the branches below a buffer are short, the tree builder puts no
# buffer at their branching points, and the buffer at the top drives 16 or
# 32 others. Such a buffer then drives a new level of buffers of its own
# kind, one for every eight of its loads, each beside the loads it takes.
# Copies beside it on the same input net would load a clock gate above it,
# whose output is weak.
set block [ord::get_db_block]
set limit $::env(CLOCK_MAX_FANOUT)

proc load_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Halve a set of loads across its wider side until no part holds more than
# the limit
proc split_loads {loads limit} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $index $loads]
    set half   [expr {[llength $sorted] / 2}]
    return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [split_loads [lrange $sorted $half end] $limit]]
}

set copies 0
for {set pass 0} {$pass < 4} {incr pass} {
    set crowded {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        set net   [[$inst findITerm X] getNet]
        if {$input eq "NULL" || $net eq "NULL" || [$net getSigType] ne "CLOCK"} {
            continue
        }
        if {[llength [$net getITerms]] - 1 > $limit} {
            lappend crowded $inst
        }
    }
    if {[llength $crowded] == 0} {
        break
    }

    foreach inst $crowded {
        set net   [[$inst findITerm X] getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [load_centre $iterm]
            }
        }
        set groups [split_loads $loads $limit]
        for {set g 0} {$g < [llength $groups]} {incr g} {
            set group [lindex $groups $g]
            set copy  [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split$g"]
            set clock [odb::dbNet_create $block "[$net getName]_split$g"]
            $clock setSigType CLOCK
            [$copy findITerm A] connect $net
            [$copy findITerm X] connect $clock
            set sum_x 0
            set sum_y 0
            foreach load $group {
                lassign $load iterm x y
                $iterm disconnect
                $iterm connect $clock
                incr sum_x $x
                incr sum_y $y
            }
            $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $copy setPlacementStatus PLACED
            incr copies
        }
    }
}

global_connect
puts "clock_fanout: $copies buffers added"
