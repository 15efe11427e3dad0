# ============================================================================
# slew_repeaters.tcl
# Repeaters for loads over the slew limit on routed wires
# ============================================================================
# Repair times a net by its own estimate, not by the extracted wires, and in
# run U and in the first passes of run V it found nothing to mend on the net
# that left 15 clock-gate SE pins at up to 448 ps: a scan_en net of 16 loads
# that runs 80 um from a BUFx16f at the bank field's north edge into the
# south arm. The loads of a signal net that are over the slew limit on the
# extracted wires are moved to a chain of BUFx12f repeaters at most `reach`
# um apart along an L from the driver to their centre, with the points that
# fall on a macro or blockage moved aside as for the clock repeaters
# (flow/clock_repeaters.tcl, whose procs this uses). Returns report lines,
# the last one a summary.

namespace eval slew_repeaters {}

proc slew_repeaters::run {block reach_um} {
    set dbu    [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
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
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }

    # Pins over the limit, by net
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set loads_by_net [dict create]
    foreach line [split $text "\n"] {
        if {[llength $line] < 5 || [lindex $line end] ne "(VIOLATED)"} {
            continue
        }
        set pin [get_pins -quiet [lindex $line 0]]
        if {$pin eq "" || [get_property $pin direction] ne "input"} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        dict set loads_by_net [$net getName] [$iterm getId] $iterm
    }

    set lines {}
    set index 0
    set nets 0
    dict for {net_name loads} $loads_by_net {
        set net [$block findNet $net_name]
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            lappend lines "slew repeaters: $net_name has no cell driver, left"
            continue
        }
        lassign [$driver getLocation] driver_x driver_y
        set sum_x 0.0
        set sum_y 0.0
        dict for {id iterm} $loads {
            lassign [[$iterm getInst] getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set count_loads [dict size $loads]
        set centre_x [expr {round($sum_x / $count_loads)}]
        set centre_y [expr {round($sum_y / $count_loads)}]
        set span [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]
        set count [expr {max(1, int(ceil(double($span) / ($reach_um * $dbu))) - 1)}]

        set chosen {}
        set chosen_blocked -1
        foreach order {x y} {
            set points [clock_repeaters::l_points $driver_x $driver_y $centre_x $centre_y $count $order]
            if {$span < $reach_um * $dbu} {
                set points [list [list $centre_x $centre_y]]
            }
            set blocked 0
            foreach point $points {
                incr blocked [clock_repeaters::inside $point $obstacles]
            }
            if {$chosen_blocked < 0 || $blocked < $chosen_blocked} {
                set chosen $points
                set chosen_blocked $blocked
            }
        }
        set free_points {}
        foreach point $chosen {
            set free [clock_repeaters::nearest_free $point $obstacles $dbu]
            if {$free eq ""} {
                break
            }
            lappend free_points $free
        }
        if {[llength $free_points] < [llength $chosen]} {
            lappend lines "slew repeaters: $net_name, no free place for a repeater, left"
            continue
        }

        set upstream $net
        foreach point $free_points {
            set name slew_repeater_$index
            while {[$block findInst $name] ne "NULL"} {
                incr index
                set name slew_repeater_$index
            }
            set repeater     [odb::dbInst_create $block $master $name]
            set repeater_net [odb::dbNet_create $block ${name}_net]
            [$repeater findITerm A] connect $upstream
            [$repeater findITerm Y] connect $repeater_net
            $repeater setLocation {*}$point
            $repeater setPlacementStatus PLACED
            set upstream $repeater_net
            incr index
        }
        dict for {id iterm} $loads {
            $iterm disconnect
            $iterm connect $upstream
        }
        lappend lines [format "slew repeaters: %s, %d loads over the limit %.1f um from %s, %d repeaters" \
            $net_name $count_loads [expr {double($span) / $dbu}] [$driver getName] [llength $free_points]]
        incr nets
    }
    lappend lines "slew repeaters: $index on $nets nets"
    return $lines
}
