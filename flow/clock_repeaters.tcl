# ============================================================================
# clock_repeaters.tcl
# Repeaters on clock nets whose driver stands far from its loads
# ============================================================================
# In run U's tree the builder placed three last-level buffers of the gated
# tree at about (153, 112) um, west of the corridor, while their 11 to 14
# leaf buffers lay together at about (225, 42) um in the south arm, some
# 100 um away. With placement RC the leaf buffers' inputs had up to 437 ps
# of slew at SS against the 320 ps limit, and global routing made 12,944
# slew misses of it before repair, which repair_design does not mend on
# clock nets. A net whose loads lie within `cluster` um of their centre,
# whose driver stands `min_span` um or more from it, and whose loads see
# more than `slew_ps` of slew (timing must be loaded), gets a chain of
# BUFx12 repeaters at most `reach` um apart along an L from the driver to
# the centre of its loads,
# and its loads move onto the last repeater. The builder's dummy loads stay
# on the driver's net. Of the two L paths, the one with fewer repeater
# points on a macro or a hard placement blockage is taken, and such a point
# moves to the nearest free place; a net with no free place within 40 um is
# listed as skipped.

namespace eval clock_repeaters {}

proc clock_repeaters::inside {point boxes} {
    lassign $point x y
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# Points every `step` along the L from (x0, y0) to (x1, y1), x first or y
# first, the end points excluded.
proc clock_repeaters::l_points {x0 y0 x1 y1 count order} {
    set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set points {}
    for {set k 1} {$k <= $count} {incr k} {
        set along [expr {double($span) * $k / ($count + 1)}]
        if {$order eq "x"} {
            set first [expr {abs($x1 - $x0)}]
            if {$along <= $first} {
                set x [expr {$x0 + ($x1 >= $x0 ? 1 : -1) * $along}]
                set y $y0
            } else {
                set x $x1
                set y [expr {$y0 + ($y1 >= $y0 ? 1 : -1) * ($along - $first)}]
            }
        } else {
            set first [expr {abs($y1 - $y0)}]
            if {$along <= $first} {
                set x $x0
                set y [expr {$y0 + ($y1 >= $y0 ? 1 : -1) * $along}]
            } else {
                set x [expr {$x0 + ($x1 >= $x0 ? 1 : -1) * ($along - $first)}]
                set y $y1
            }
        }
        lappend points [list [expr {round($x)}] [expr {round($y)}]]
    }
    return $points
}

# The nearest point outside every obstacle, looked for in steps of 2 um up
# to 40 um along the four axes, or "" if there is none.
proc clock_repeaters::nearest_free {point boxes dbu} {
    if {![inside $point $boxes]} {
        return $point
    }
    lassign $point x y
    for {set step 2} {$step <= 40} {incr step 2} {
        set d [expr {round($step * $dbu)}]
        foreach candidate [list [list [expr {$x + $d}] $y] [list [expr {$x - $d}] $y] \
                [list $x [expr {$y + $d}]] [list $x [expr {$y - $d}]]] {
            if {![inside $candidate $boxes]} {
                return $candidate
            }
        }
    }
    return ""
}

# Returns a list of report lines, the last one a summary.
proc clock_repeaters::run {block min_span_um reach_um cluster_um slew_ps} {
    set dbu    [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    set margin [expr {round(2.0 * $dbu)}]
    set obstacles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            continue
        }
        set box [$blockage getBBox]
        lappend obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }

    set lines    {}
    set index    0
    set nets     0
    set skipped  0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver NULL
        set loads  {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {![string match clkload* [[$iterm getInst] getName]]} {
                lappend loads $iterm
            }
        }
        if {$driver eq "NULL" || [llength $loads] == 0 || ![string match BUF* [[$driver getMaster] getName]]} {
            continue
        }
        lassign [$driver getLocation] driver_x driver_y
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $loads {
            lassign [[$iterm getInst] getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set centre_x [expr {round($sum_x / [llength $loads])}]
        set centre_y [expr {round($sum_y / [llength $loads])}]
        set span [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]
        if {$span < $min_span_um * $dbu} {
            continue
        }
        # Only a net whose loads lie together: a tree net that fans out to
        # far-apart loads is the builder's topology and stays as it is.
        set spread 0
        foreach iterm $loads {
            lassign [[$iterm getInst] getLocation] x y
            set spread [expr {max($spread, abs($x - $centre_x) + abs($y - $centre_y))}]
        }
        if {$spread > $cluster_um * $dbu} {
            continue
        }
        # Only a net whose loads see more than `slew_ps` of slew at the
        # present parasitics: a repeater on a net that is already fast only
        # adds its own delay to the branch.
        set worst_slew 0.0
        foreach iterm $loads {
            set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {$pin ne ""} {
                set slew [get_property $pin slew_max]
                if {[string is double -strict $slew]} {
                    set worst_slew [expr {max($worst_slew, $slew)}]
                }
            }
        }
        if {$worst_slew <= $slew_ps} {
            continue
        }
        set count [expr {int(ceil(double($span) / ($reach_um * $dbu))) - 1}]
        set count [expr {max($count, 1)}]
        # The L with fewer points on an obstacle is taken, x first on a tie,
        # and each such point moves to the nearest free place.
        set chosen {}
        set chosen_blocked -1
        foreach order {x y} {
            set points [l_points $driver_x $driver_y $centre_x $centre_y $count $order]
            set blocked 0
            foreach point $points {
                incr blocked [inside $point $obstacles]
            }
            if {$chosen_blocked < 0 || $blocked < $chosen_blocked} {
                set chosen $points
                set chosen_blocked $blocked
            }
        }
        set free_points {}
        foreach point $chosen {
            set free [nearest_free $point $obstacles $dbu]
            if {$free eq ""} {
                break
            }
            lappend free_points $free
        }
        if {[llength $free_points] < [llength $chosen]} {
            lappend lines [format "clock net %s: %.1f um from %s to its %d loads, no free place for a repeater, skipped" \
                [$net getName] [expr {double($span) / $dbu}] [$driver getName] [llength $loads]]
            incr skipped
            continue
        }
        set chosen $free_points
        set upstream $net
        foreach point $chosen {
            set repeater     [odb::dbInst_create $block $master clk_repeater_$index]
            set repeater_net [odb::dbNet_create $block clk_repeater_${index}_net]
            $repeater_net setSigType CLOCK
            [$repeater findITerm A] connect $upstream
            [$repeater findITerm Y] connect $repeater_net
            $repeater setLocation {*}$point
            $repeater setPlacementStatus PLACED
            set upstream $repeater_net
            incr index
        }
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $upstream
        }
        lappend lines [format "clock net %s: %.1f um from %s to its %d loads, slew %.1f ps, %d repeaters" \
            [$net getName] [expr {double($span) / $dbu}] [$driver getName] [llength $loads] $worst_slew [llength $chosen]]
        incr nets
    }
    lappend lines "clock repeaters: $index on $nets nets, $skipped nets skipped"
    return $lines
}
