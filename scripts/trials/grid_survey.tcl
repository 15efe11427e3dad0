# ============================================================================
# grid_survey.tcl
# Supply straps, vias and track share by layer
# ============================================================================

read_db $::env(SURVEY_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# Track share as flow/pdn.tcl counts it
proc track_share {layer_name} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid  [$block findTrackGrid $layer]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    set margin [expr {72 + 16}]
    set spans {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} {
                    continue
                }
                if {$horizontal} {
                    lappend spans [list [expr {[$box yMin] - $margin}] [expr {[$box yMax] + $margin}]]
                } else {
                    lappend spans [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
                }
            }
        }
    }
    set spans [lsort -integer -index 0 -unique $spans]
    set taken 0
    set index 0
    foreach track [lsort -integer $tracks] {
        while {$index < [llength $spans] && [lindex $spans $index 1] < $track} {
            incr index
        }
        for {set probe $index} {$probe < [llength $spans]} {incr probe} {
            lassign [lindex $spans $probe] low high
            if {$low > $track} {
                break
            }
            if {$track <= $high} {
                incr taken
                break
            }
        }
    }
    return [list $taken [llength $tracks]]
}

foreach layer_name {M5 M6 M7} {
    lassign [track_share $layer_name] taken total
    puts [format "power tracks on %s: %d of %d (%.1f%%)" $layer_name $taken $total [expr {100.0 * $taken / $total}]]
}

# Shapes and vias of each supply
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set vias [dict create]
    set m6 {}
    set area [dict create]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                set name [expr {$via eq "NULL" ? [[$box getTechVia] getName] : [$via getName]}]
                dict incr vias $name
                continue
            }
            set layer [[$box getTechLayer] getName]
            dict incr area $layer [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / 1000}]
            if {$layer eq "M6" && [$box yMin] < 100 * $dbu} {
                lappend m6 [format "%.3f-%.3f x %.1f-%.1f" [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
            }
        }
    }
    puts "$net_name vias: $vias"
    puts "$net_name metal area (1000 nm2): $area"
    puts "$net_name M6 below 100 um: [lsort -dictionary $m6]"
}
