# ============================================================================
# pdn.tcl
# Seven-metal power grid and supply feed points
# ============================================================================

set stage_input $::env(FLOW_BUILD)/2_floorplan.odb
source flow/load.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Straps over the bank channels
# ----------------------------------------------------------------------------
# Runs up to L kept the M7 straps off the bank channels, for the crossbar
# buses that run north there. Global routing in run L used 2.2% of M7, and
# run H's worst static drop lay in a channel at the field's south edge, far
# from any M7 feed point. The M7 straps now cross the channels like the
# rest of the core.
set layer_m7 [$tech findLayer M7]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Feed rows lie at 20 um and every 40 um above it. The M6 pair pitch of 8 um
# divides 40 um, so a VSS and a VDD strap pass through every feed row and
# each feed point sits on a crossing. The wider straps on the longer pitch
# take no more M6 tracks over the bank field than 0.288 um every 4.32 um.
set core    [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set feed_pitch 40.0
set feed_row   [expr {$feed_pitch / 2.0}]
set m6_width   0.640
set m6_gap     0.128
set m6_pitch   8.0
set m6_offset  [expr {fmod($feed_row - ($m6_width + $m6_gap) / 2.0 - $core_y0, $m6_pitch)}]

# Rows stop at the corridor. In run M the last VDD M5 strap began exactly
# where the rails end, so it got no vias and the densest cells of the core
# hung 5 um from the next strap. The M5 pattern is shifted so that a pair
# lands on the rail ends at the corridor's west edge.
set rows_west_end 0
foreach row [$block getRows] {
    if {[string match *_west [$row getName]]} {
        set rows_west_end [expr {max($rows_west_end, [[$row getBBox] xMax])}]
    }
}
set m5_offset [expr {fmod(double($rows_west_end) / $dbu - 0.50 - $core_x0, 5.4)}]

define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_gap -pitch $m6_pitch -offset $m6_offset
# The deck allows M7 no wider than 640 nm (M7.W.2, 71 markers on run T's
# 1.2 um straps) and the LEF's width table stops at 0.544 um, so each net
# has a 0.544 um strap every 5 um in place of 1.2 um every 10 um (28.9% of
# the M7 tracks at the grid stage).
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.956 -pitch 5.0 -offset 1.600

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Stock V6 arrays stand 34 nm apart, under the deck's 45 nm spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------
# SRAM supply pins are M4 bars across the macro, reached from the M5 straps.
define_pdn_grid -name macros -voltage_domains CORE -macro \
    -cells {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} \
    -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# M6 pairs beside the feed rows of the bank field
# ----------------------------------------------------------------------------
# Each feed point of the bank field carries about 17 mA, against 1 to 5 mA
# in the logic. In run U the drop there rose by about 6 mV within 8 um of
# the feed rows, where the feed strap and one M6 pair carry all of it, so a
# second M6 pair 4 um to each side of the feed-row pair shares that current.
# It takes the core grid's vias at its crossings with the M5 and M7 straps,
# and is drawn here because pdngen has no stripe limited to a region.
# Measured by sign-off's static IR check on a copy of run U's final
# database with the pairs added (R20, section 4): 3.456% to 2.838% on VSS
# and 3.335% to 2.755% on VDD, with M6 power tracks at 22.9%.
proc most_used {counts} {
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

set field_x1 0
set field_y1 0
foreach inst [$block getInsts] {
    if {[string match u_bank_field/* [$inst getName]] && [[$inst getMaster] isBlock]} {
        set field_x1 [expr {max($field_x1, [[$inst getBBox] xMax])}]
        set field_y1 [expr {max($field_y1, [[$inst getBBox] yMax])}]
    }
}
set fill_x1    [expr {$field_x1 + round($m6_pitch * $dbu)}]
set fill_y1    [expr {$field_y1 + round($m6_pitch * $dbu)}]
set fill_shift [expr {round($m6_pitch / 2.0 * $dbu)}]
set layer_m6   [$tech findLayer M6]

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps [dict create M5 {} M6 {} M7 {}]
    set vias_m5 [dict create]
    set vias_m6 [dict create]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    continue
                }
                switch [[$via getBottomLayer] getName] {
                    M5 { dict incr vias_m5 $via }
                    M6 { dict incr vias_m6 $via }
                }
                continue
            }
            set layer_name [[$box getTechLayer] getName]
            if {[dict exists $straps $layer_name]} {
                dict lappend straps $layer_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set via_m5 [most_used $vias_m5]
    set via_m6 [most_used $vias_m6]

    set fill [odb::dbSWire_create $net ROUTED]
    foreach strap [dict get $straps M6] {
        lassign $strap x0 y0 x1 y1
        set y0 [expr {$y0 + $fill_shift}]
        set y1 [expr {$y1 + $fill_shift}]
        set x1 [expr {min($x1, $fill_x1)}]
        set centre_um [expr {($y0 + $y1) / 2.0 / $dbu}]
        set from_feed_row [expr {abs(fmod($centre_um - $feed_row + $feed_pitch / 2.0, $feed_pitch) - $feed_pitch / 2.0)}]
        if {$y1 > $fill_y1 || $x1 <= $x0 || $from_feed_row > $m6_pitch / 2.0 + $m6_width} {
            continue
        }
        odb::dbSBox_create $fill $layer_m6 $x0 $y0 $x1 $y1 STRIPE
        set centre [expr {($y0 + $y1) / 2}]
        foreach {layer_name via} [list M5 $via_m5 M7 $via_m6] {
            foreach cross [dict get $straps $layer_name] {
                lassign $cross cx0 cy0 cx1 cy1
                if {$cy0 <= $y0 && $cy1 >= $y1 && $cx0 >= $x0 && $cx1 <= $x1} {
                    odb::dbSBox_create $fill $via [expr {($cx0 + $cx1) / 2}] $centre STRIPE
                }
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Track share on M6 and M7
# ----------------------------------------------------------------------------
# A track is taken when a wire on it would touch a strap or break the
# wide-wire spacing of 72 nm, so the straps are inflated by that much plus
# half a wire.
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

set share_report {}
foreach layer_name {M6 M7} {
    lassign [track_share $layer_name] taken total
    set share [expr {100.0 * $taken / $total}]
    puts [format "power tracks on %s: %d of %d (%.1f%%)" $layer_name $taken $total $share]
    lappend share_report [format "power_track_pct_%s   %.1f" $layer_name $share]
}

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------
# Supplies enter on M7 on a 40 um pitch. Each point is moved onto the nearest
# M7 strap of its net inside the outline.
set die [$block getDieArea]
set sources [open $::env(FLOW_BUILD)/power_sources.txt w]
set sources_toml [open $::env(FLOW_BUILD)/power_sources.toml w]
puts $sources_toml "# Feed points of the supplies, written by flow/pdn.tcl from the power grid\n"
puts $sources_toml "\[power.sources\]"
foreach net_name {VDD VSS} {
    set points {}
    set net [$block findNet $net_name]
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer_m7} {
                lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
            }
        }
    }
    set count 0
    for {set y [expr {$feed_pitch / 2.0}]} {$y * $dbu < [$die yMax]} {set y [expr {$y + $feed_pitch}]} {
        for {set x [expr {$feed_pitch / 2.0}]} {$x * $dbu < [$die xMax]} {set x [expr {$x + $feed_pitch}]} {
            set best {}
            set best_distance inf
            foreach strap $straps {
                lassign $strap x0 x1 y0 y1
                set y_dbu [expr {round($y * $dbu)}]
                if {$y_dbu < $y0 || $y_dbu > $y1} {
                    continue
                }
                set centre [expr {($x0 + $x1) / 2}]
                set distance [expr {abs($centre - $x * $dbu)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best $centre
                }
            }
            if {$best eq "" || $best_distance > $feed_pitch * $dbu / 2.0} {
                continue
            }
            puts $sources [format "%s M7 %.3f %.3f" $net_name [expr {double($best) / $dbu}] $y]
            lappend points [format {["M7", %.3f, %.3f]} [expr {double($best) / $dbu}] $y]
            incr count
        }
    }
    puts $sources_toml "$net_name = \[\n    [join $points ",\n    "]\n\]"
    puts "feed points on $net_name: $count"
}
close $sources
close $sources_toml

write_db $::env(FLOW_BUILD)/3_pdn.odb

set stats [open $::env(FLOW_BUILD)/3_pdn.txt w]
puts $stats [join $share_report "\n"]
close $stats
