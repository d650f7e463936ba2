# ==============================================================================
# scan_swap.tcl  replace every flip-flop by its scan twin
# ==============================================================================

# odb cannot swap masters of different pin counts, so each flip-flop is
# rebuilt under its own name with the same connections. The scan data pins
# stay open until the chains are stitched after global placement.
set db        [ord::get_db]
set block     [ord::get_db_block]
set scan_twin [dict create {*}$::env(SCAN_FLOP_MAP)]
set scan_en   [[$block findBTerm scan_en] getNet]
set swapped   0

foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_twin $name]} {
        continue
    }

    set inst_name   [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $name]] $inst_name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_en
    incr swapped
}

puts "scan_swap: $swapped flip-flops replaced by scan flip-flops"
