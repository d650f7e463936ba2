# ==============================================================================
# utilization.tcl  standard-cell and macro area over the core
# ==============================================================================

set tolerance_pct 1.0

proc stop {message} {
    puts "utilization: FAIL $message"
    exit 1
}

if {![info exists ::env(UTILIZATION_ODB)] || ![file exists $::env(UTILIZATION_ODB)]} {
    stop "UTILIZATION_ODB is not set or names no file"
}
if {[catch {read_db $::env(UTILIZATION_ODB)} message]} {
    stop "read_db: $message"
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Areas
# ------------------------------------------------------------------------------

proc area_um2 {master} {
    return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

set cell_area  0.0
set macro_area 0.0
set cells      0
set macros     0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
        continue
    }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area_um2 $master]}]
        incr macros
    } else {
        set cell_area [expr {$cell_area + [area_um2 $master]}]
        incr cells
    }
}

set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
    stop "the database has no core area"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

puts "utilization: [file tail $::env(UTILIZATION_ODB)], fill and tap cells left out"
puts [format "  %-16s %8d  %14.1f um2" "standard cells" $cells $cell_area]
puts [format "  %-16s %8d  %14.1f um2" "macros" $macros $macro_area]
puts [format "  %-16s %8s  %14.1f um2  (%.1f x %.1f um)" "core" "" $core_area [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts [format "  %-16s %8s  %14.2f %%" "utilization" "" $utilization]

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {![info exists ::env(UTILIZATION_TARGET)] || $::env(UTILIZATION_TARGET) eq ""} {
    puts [format "utilization: PASS %.2f%% measured, no target given" $utilization]
    exit 0
}
set target $::env(UTILIZATION_TARGET)
if {![string is double -strict $target]} {
    stop "target '$target' is not a number"
}
if {abs($utilization - $target) > $tolerance_pct} {
    stop [format "%.2f%% is more than %.1f point from the target of %s%%" $utilization $tolerance_pct $target]
}
puts [format "utilization: PASS %.2f%% within %.1f point of the target of %s%%" $utilization $tolerance_pct $target]
