# ============================================================================
# bank_m6_fill.tcl
# Extra M6 strap pairs over the bank field
# ============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

set fill_shift 4.0
if {[info exists ::env(FILL_SHIFT)]} {
    set fill_shift $::env(FILL_SHIFT)
}
set fill_shift  [expr {round($fill_shift * $dbu)}]
set fill_region [lmap value $::env(FILL_REGION) { expr {round($value * $dbu)} }]
lassign $fill_region region_x0 region_y0 region_x1 region_y1

set layer_m5 [$tech findLayer M5]
set layer_m6 [$tech findLayer M6]
set layer_m7 [$tech findLayer M7]

proc most_common {counts} {
    set best {}
    set best_count 0
    dict for {key count} $counts {
        if {$count > $best_count} {
            set best $key
            set best_count $count
        }
    }
    return $best
}

set added_straps 0
set added_vias   0
foreach supply_name {VDD VSS} {
    set supply_net [$block findNet $supply_name]

    # Existing straps and vias
    set straps_m5 {}
    set straps_m6 {}
    set straps_m7 {}
    set vias_m5 [dict create]
    set vias_m6 [dict create]
    foreach swire [$supply_net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    continue
                }
                set bottom [[$via getBottomLayer] getName]
                if {$bottom eq "M5"} {
                    dict incr vias_m5 $via
                } elseif {$bottom eq "M6"} {
                    dict incr vias_m6 $via
                }
                continue
            }
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            switch [[$box getTechLayer] getName] {
                M5 { lappend straps_m5 $rect }
                M6 { lappend straps_m6 $rect }
                M7 { lappend straps_m7 $rect }
            }
        }
    }
    set via_m5 [most_common $vias_m5]
    set via_m6 [most_common $vias_m6]
    puts "$supply_name: M5-M6 via [$via_m5 getName], M6-M7 via [$via_m6 getName]"

    # Shifted copies
    set swire [odb::dbSWire_create $supply_net ROUTED]
    foreach strap $straps_m6 {
        lassign $strap x0 y0 x1 y1
        if {$x1 - $x0 < 20 * $dbu} {
            continue
        }
        set y0 [expr {$y0 + $fill_shift}]
        set y1 [expr {$y1 + $fill_shift}]
        if {$y0 < $region_y0 || $y1 > $region_y1} {
            continue
        }
        # Optionally only the copies within FILL_NEAR_FEED um of a feed row
        if {[info exists ::env(FILL_NEAR_FEED)]} {
            set centre_um [expr {($y0 + $y1) / 2.0 / $dbu}]
            set feed_offset [expr {abs(fmod($centre_um - 20.0 + 20.0, 40.0) - 20.0)}]
            if {$feed_offset > $::env(FILL_NEAR_FEED)} {
                continue
            }
        }
        set x0 [expr {max($x0, $region_x0)}]
        set x1 [expr {min($x1, $region_x1)}]
        if {$x1 <= $x0} {
            continue
        }
        odb::dbSBox_create $swire $layer_m6 $x0 $y0 $x1 $y1 STRIPE
        incr added_straps
        set centre_y [expr {($y0 + $y1) / 2}]

        # Crossings with M5 and M7
        foreach {straps via} [list $straps_m5 $via_m5 $straps_m7 $via_m6] {
            foreach cross $straps {
                lassign $cross cx0 cy0 cx1 cy1
                if {$cy0 > $y0 || $cy1 < $y1 || $cx0 < $x0 || $cx1 > $x1} {
                    continue
                }
                odb::dbSBox_create $swire $via [expr {($cx0 + $cx1) / 2}] $centre_y STRIPE
                incr added_vias
            }
        }
    }
}
puts "bank field fill: $added_straps M6 straps, $added_vias vias"
