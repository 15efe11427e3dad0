# ============================================================================
# eco_vt.tcl
# Threshold swaps on the routed database, with no change to any wire
# ============================================================================
# The last setup misses after the routing stage's ECO are mended here by
# swapping cells to a faster threshold flavour of the same cell. The kit's
# LVT, RVT and SLVT layouts of a cell have the same outline and the same pin
# shapes (their LEF macros differ only in name), so a swap leaves every
# wire and the extracted parasitics valid, and needs neither legalization
# nor routing. The routing stage's repair on the routed wires could not do
# this: after a pin swap or a resize its nets are timed without wire until
# routed again, and in run Y its third pass read +5.4 ps on that estimate
# for a result of -25.8 ps once routed (R23). On run Y's routing-stage
# database, six swaps took setup from -25.9 ps to -3.8 ps.
#
# The stage reads the database of the second detailed route
# (flow/reroute.tcl) and the parasitics extracted from it, reads the constraints after them (as sign-off
# and the final stage do), swaps the cells of the paths that miss setup to
# SLVT, swaps the driver of each pin over the slew limit to SLVT, and then
# undoes any swap on a cell through which a hold path falls under the hold
# margin. Every swap keeps the cell's outline, and each is
# written to 5_6_vt_swaps.txt.

set stage_input $::env(FLOW_BUILD)/5_5_reroute.odb
source flow/load.tcl

set block [ord::get_db_block]

read_spef -corner slow $flow_build/5_5_reroute.spef
read_spef -corner fast $flow_build/5_5_reroute.spef
set ::clock_tree_built 1
read_sdc constraints/humpback_plt_func.sdc
set_propagated_clock [all_clocks]
# Scan enable is left free, as in the routing stage, so that hold covers the
# shift paths as well.
unset_case_analysis [get_ports scan_en]

source flow/port_clock.tcl
proc vt_figures {} {
    return [list \
        [sta::worst_slack -max -corner slow] \
        [sta::total_negative_slack -max -corner slow] \
        [sta::worst_slack -min -corner fast] \
        [sta::total_negative_slack -min -corner fast] \
        [sta::worst_slack -min -corner slow]]
}
set vt_format "setup %.1f / %.1f ps, hold fast %.1f / %.1f ps, hold slow %.1f ps"

set before [vt_figures]
puts [format "vt input: $vt_format" {*}$before]

proc flavour_base {name} {
    if {[regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $name -> base flavour]} {
        return $base
    }
    return ""
}

proc twin_master {name flavour} {
    set base [flavour_base $name]
    if {$base eq ""} {
        return NULL
    }
    return [[ord::get_db] findMaster ${base}_ASAP7_75t_$flavour]
}

# The swaps are made here rather than by repair_timing, whose threshold
# move crashed on this database in a session of its own (signal 11 in
# GlobalRouter::addDirtyNet under dbInst::swapMaster, on a trial of run X's
# routed database). Each round takes the worst path of each endpoint under
# `setup_margin` and swaps every LVT or RVT cell on it, the launching and
# capturing registers included and clock gates left out, to its SLVT twin. The rounds stop when no endpoint is
# under the margin, when a round finds nothing to swap, or when the worst
# slack did not improve.
set setup_margin 2.0
set hold_margin 10.0
set swapped [dict create]
set last_worst [lindex $before 0]
for {set round 1} {$round <= 20} {incr round} {
    set ends [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin \
        -group_path_count 500 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        break
    }
    set count 0
    foreach path_end $ends {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} {
                continue
            }
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            set master [$inst getMaster]
            set name [$master getName]
            # Clock gates belong to the clock tree and stay.
            if {![regexp {_ASAP7_75t_(L|R)$} $name] || [string match ICG* $name]} {
                continue
            }
            set twin [twin_master $name SL]
            if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]} {
                continue
            }
            if {![dict exists $swapped [$inst getName]]} {
                dict set swapped [$inst getName] $name
            }
            $inst swapMaster $twin
            incr count
        }
    }
    set worst [sta::worst_slack -max -corner slow]
    puts [format "vt round %d: %d cells swapped on %d endpoints under %.1f ps, worst setup %.1f ps" \
        $round $count [llength $ends] $setup_margin $worst]
    if {$count == 0 || $worst <= $last_worst} {
        break
    }
    set last_worst $worst
}

# Every change must be a swap between flavours of one cell.
set swaps {}
dict for {name old} $swapped {
    set inst [$block findInst $name]
    set new [[$inst getMaster] getName]
    if {[flavour_base $old] ne [flavour_base $new]} {
        error "vt: $name changed from $old to $new, which is not a threshold swap"
    }
    lappend swaps [list $name $old $new]
}

# A pin over the slew limit gets the SLVT twin of its net's driver, which
# drives harder into the same wire. In run Y the second detailed route left
# the data pin of the update divider's held_magnitude[22] at 323.7 ps at SS
# (limit 320 ps) behind an LVT XOR2x2 and 35.6 fF of wire, and no stage
# after the routing stage repaired slew (R23).
set slew_swaps 0
for {set round 1} {$round <= 3} {incr round} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set count 0
    foreach line [split $text "\n"] {
        if {[llength $line] < 5 || [lindex $line end] ne "(VIOLATED)"} {
            continue
        }
        set pin [get_pins -quiet [lindex $line 0]]
        if {$pin eq ""} {
            continue
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set name [$master getName]
            if {![regexp {_ASAP7_75t_(L|R)$} $name] || [string match ICG* $name]} {
                continue
            }
            set twin [twin_master $name SL]
            if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]} {
                continue
            }
            if {![dict exists $swapped [$inst getName]]} {
                dict set swapped [$inst getName] $name
                lappend swaps [list [$inst getName] $name [$twin getName]]
            }
            $inst swapMaster $twin
            incr count
            incr slew_swaps
        }
    }
    puts "vt slew round $round: $count drivers swapped, [sta::max_slew_violation_count] pins over the limit"
    if {$count == 0} {
        break
    }
}

# A faster cell can bring a hold path under the margin. Such swaps are
# undone, on the worst paths first, until hold is met or no swap is left on
# a failing path.
set undone 0
while {[sta::worst_slack -min -corner fast] < $hold_margin || [sta::worst_slack -min -corner slow] < $hold_margin} {
    set undid 0
    foreach corner {fast slow} {
        foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 50 \
                -endpoint_path_count 1 -slack_max $hold_margin] {
            foreach point [get_property $path_end points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port]} {
                    continue
                }
                set cell_name [get_full_name [get_cells -of_objects $pin]]
                set index [lsearch -index 0 -exact $swaps $cell_name]
                if {$index < 0} {
                    continue
                }
                lassign [lindex $swaps $index] name old new
                [$block findInst $name] swapMaster [[ord::get_db] findMaster $old]
                set swaps [lreplace $swaps $index $index]
                incr undone
                incr undid
            }
        }
    }
    if {$undid == 0} {
        break
    }
}

set after [vt_figures]
lassign [port_clock::spread] late late_name early early_name
puts [format "vt result: $vt_format, %d swaps (%d for slew), %d undone for hold, %d pins over the slew limit" {*}$after [llength $swaps] $slew_swaps $undone [sta::max_slew_violation_count]]

set channel [open $flow_build/5_6_vt_swaps.txt w]
puts $channel "# Generated by flow/eco_vt.tcl: instance, master before, master after"
foreach swap $swaps {
    puts $channel [join $swap " "]
}
close $channel

set channel [open $flow_build/5_6_vt.txt w]
foreach label {setup_wns_ps setup_tns_ps hold_wns_fast_ps hold_tns_fast_ps hold_wns_slow_ps} \
        value_before $before value_after $after {
    puts $channel [format "%-20s %12.1f %12.1f" $label $value_before $value_after]
}
puts $channel [format "%-20s %12d" swaps [llength $swaps]]
puts $channel [format "%-20s %12d" undone_for_hold $undone]
puts $channel [format "%-20s %12d" slew_swaps $slew_swaps]
puts $channel [format "%-20s %12d" slew_violations [sta::max_slew_violation_count]]
puts $channel [format "%-20s %12.1f" port_late_ps $late]
puts $channel [format "%-20s %12.1f" port_early_ps $early]
close $channel

write_db $flow_build/5_6_vt.odb
