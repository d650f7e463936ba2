# ==============================================================================
# antenna_diodes.tcl  antenna diodes with margin before detailed routing
# ==============================================================================

# The stock repair of the global route stage fixes the nets that break a
# ratio. Release 1.3 passed the router's check and sign-off's, but the kit's
# KLayout antenna deck read strictly (a driver's diffusion counted only at
# the layer that joins it) marked the A_MEN input of u_detect/u_stat_ram3
# at 215 against 200, where the router, which sees every SRAM input through
# the macro view's one gate area (0.20 um2), read a cumulative area ratio
# of 24.9. Each macro enable therefore gets a diode beside its pin, and so
# does every pin that the stock repair left within ANTENNA_RATIO_MARGIN
# percent of a limit. The repair's own -ratio_margin found no such pin on a
# trial build that had 37 of them.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(ANTENNA_DIODE_CELL)]
if {$master eq "NULL"} {
    utl::error FLW 191 "antenna_diodes: no cell $::env(ANTENNA_DIODE_CELL)"
}
set reports $::env(REPORTS_DIR)

# Ratios of every net as the router reports them, after the stock repair.
# A pin at which any ratio comes within the margin of its limit is taken
# for a diode. The report is about 200 MB, so it is kept compressed.
check_antennas -verbose -report_file $reports/grt_antennas_before.rpt
set margin [expr {1.0 - $::env(ANTENNA_RATIO_MARGIN) / 100.0}]
set near [dict create]
set in [open $reports/grt_antennas_before.rpt]
set net ""
set pin ""
set ratio ""
while {[gets $in line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} {
        continue
    }
    if {[regexp {^  Pin: +(\S+)} $line -> pin]} {
        continue
    }
    if {[regexp {(Partial|Cumulative) area ratio: +([0-9.]+)} $line -> kind ratio]} {
        continue
    }
    if {$ratio ne "" && [regexp {Required ratio: +([0-9.]+)} $line -> required]} {
        if {$required > 0 && $ratio >= $margin * $required} {
            dict set near [string map {\\ {}} $net] [string map {\\ {}} $pin] 1
        }
        set ratio ""
    }
}
close $in
exec gzip -f $reports/grt_antennas_before.rpt

proc antenna_diodes_unescaped {name} {
    return [string map {\\ {}} $name]
}

# ------------------------------------------------------------------------------
# Diodes
# ------------------------------------------------------------------------------

# One diode beside each pin, placed at the pin's cell and legalized
set ::antenna_guarded [dict create]
proc antenna_diodes_add {block master net iterm reason} {
    set diode [odb::dbInst_create $block $master "antenna_guard_[dict size $::antenna_guarded]"]
    [$diode findITerm A] connect $net
    set box [$iterm getBBox]
    $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $diode setPlacementStatus PLACED
    dict set ::antenna_guarded [$diode getName] [list [$net getName] $reason]
}

global_route -start_incremental
set enables 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {A_MEN B_MEN} || [$iterm getNet] eq "NULL"} {
            continue
        }
        antenna_diodes_add $block $master [$iterm getNet] $iterm "macro enable"
        incr enables
    }
}
# The report escapes bus brackets and hierarchy separators in names
set by_name [dict create]
foreach net [$block getNets] {
    dict set by_name [antenna_diodes_unescaped [$net getName]] $net
}
set pins 0
dict for {name pins_of_net} $near {
    if {![dict exists $by_name $name]} {
        utl::error FLW 192 "antenna_diodes: no net $name of the antenna report"
    }
    set net [dict get $by_name $name]
    foreach iterm [$net getITerms] {
        set full [antenna_diodes_unescaped "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {[dict exists $pins_of_net $full]} {
            antenna_diodes_add $block $master $net $iterm "within $::env(ANTENNA_RATIO_MARGIN)% of a limit"
            incr pins
        }
    }
}
detailed_placement
global_route -end_incremental
check_placement -verbose
puts "antenna_diodes: $enables macro enables and $pins pins of [dict size $near] nets within $::env(ANTENNA_RATIO_MARGIN)% of a limit take a diode"

# Ratios after, for each net that this step gave a diode
set nets {}
dict for {diode entry} $::antenna_guarded {
    lassign $entry name reason
    if {$name ni $nets} {
        lappend nets $name
        dict set reasons $name $reason
    }
}
set after [open $reports/grt_antennas_after.rpt w]
foreach name $nets {
    check_antennas -verbose -net $name -report_file $reports/grt_antennas_net.rpt
    set in [open $reports/grt_antennas_net.rpt]
    puts $after "Diode: [dict get $reasons $name]"
    puts -nonewline $after [read $in]
    close $in
}
close $after
file delete $reports/grt_antennas_net.rpt
check_antennas -report_file $reports/grt_antennas.log
