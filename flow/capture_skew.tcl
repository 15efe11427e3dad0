# ============================================================================
# capture_skew.tcl
# Later clock for capture registers that miss setup and have slack to give
# ============================================================================
# Run V's sign-off left 53 endpoints over the setup limit at SS (R20), all
# of them registers whose clock arrives well before the clock of the paths
# that reach them:
#   - 37 of the output buffer's prefetch registers behind cf_ready, clocked
#     at 390 ps against the 457 ps of the register that the port budget
#     counts from, with 384 ps of logic in the 500 ps that the budget leaves;
#   - 16 registers of the bucket accumulator's working set, clocked at
#     393 ps, behind the lifting unit's product registers at 500 ps.
# Each of them launches paths with more than half a cycle of slack, and
# setup repair on the routed wires gained nothing on them over three passes.
#
# A register whose data input misses setup by less than `threshold_ps` of
# margin moves to a new buffer, a copy of the buffer that drives its clock
# pin (or a BUFx8 behind a clock gate), hung on that same clock net, so that
# its clock arrives one buffer later. It moves only when
#   - every path it launches has at least the delay of that buffer plus
#     `launch_margin_ps` of setup slack,
#   - its data input has at least that delay plus `hold_margin_ps` of hold
#     slack, so that no hold miss is made, and
#   - a register on a port path stays within `port_target_ps` of the mean
#     latest arrival of its clock's registers (the specification's port
#     skew of 50 ps). The 25 ps lie 10 ps inside the margin at which the
#     port-clock step moves a late port register back (flow/port_clock.tcl);
#     at 15 ps the configuration receiver's slice_count registers, 21 ps
#     before the mean and 37 ps behind their leaf buffer's input, stayed.
# The delay of the new buffer is taken as the present delay from the input
# of the driving buffer to the register's clock pin. Registers of one
# driver move together onto one new buffer, placed at their centre; the
# ECO's legalization moves it to a free site. Timing must be loaded with the
# routed wires' parasitics. Returns report lines, the last one a summary.
#
# The launch and hold conditions count each path with the shifts of both
# of its registers, so that registers that move together keep the paths
# between them. A counter's bits reach each other on short paths: on run
# X's final database, judged one register at a time, the configuration
# receiver's slice_count[8] kept 9.2 ps of hold slack after its own move, on
# paths from other slice_count bits that move with it, and so stayed; its
# neighbours stayed behind the port target of 15 ps; and those registers
# were the worst setup endpoints behind cf_ready at sign-off (R22, R23). A
# path is read from the worst `path_count` paths of each pin; when a pin
# has more, a register that the last of them does not clear stays.

namespace eval capture_skew {}

proc capture_skew::number {value} {
    if {[string is double -strict $value]} {
        return $value
    }
    return 1e30
}

# The cell of a path's start or end pin, or "" for a port
proc capture_skew::cell_of {pin} {
    if {[get_property $pin is_port]} {
        return ""
    }
    return [get_full_name [get_cells -of_objects $pin]]
}

# The least slack over the worst `count` paths of `kind` (min or max) to
# (`direction` to) or from (from) `pin`, each path's slack changed by the
# shifts of its two registers in the dict `shifts`: an endpoint that moves
# later gains its shift on setup and loses it on hold, a startpoint the
# reverse. Returns 1e30 when there is no path.
proc capture_skew::shifted_slack {pin direction kind shifts count} {
    if {$direction eq "to"} {
        set ends [find_timing_paths -to $pin -path_delay $kind \
            -group_path_count $count -endpoint_path_count $count]
    } else {
        set ends [find_timing_paths -from $pin -path_delay $kind \
            -group_path_count $count -endpoint_path_count 1]
    }
    set sign [expr {$kind eq "max" ? 1.0 : -1.0}]
    set least 1e30
    set last 1e30
    foreach path_end $ends {
        set slack [number [get_property $path_end slack]]
        set start [cell_of [get_property $path_end startpoint]]
        set end   [cell_of [get_property $path_end endpoint]]
        set start_shift [expr {[dict exists $shifts $start] ? [dict get $shifts $start] : 0.0}]
        set end_shift   [expr {[dict exists $shifts $end] ? [dict get $shifts $end] : 0.0}]
        set least [expr {min($least, $slack + $sign * ($end_shift - $start_shift))}]
        set last $slack
    }
    if {[llength $ends] >= $count} {
        # Paths beyond the last read have at least its slack and may lose
        # the whole shift of their endpoint or startpoint.
        set most 0.0
        dict for {name shift} $shifts {
            set most [expr {max($most, $shift)}]
        }
        set least [expr {min($least, $last - $most)}]
    }
    return $least
}

proc capture_skew::run {block {threshold_ps 15.0} {launch_margin_ps 20.0} {hold_margin_ps 10.0} \
        {port_target_ps 25.0} {gate_delay_ps 35.0} {limit 800} {path_count 40}} {
    set macro_names {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64}
    set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
    set lines {}

    # Registers by clock, with their latest arrival
    set arrivals [dict create]
    set registers {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master] || $master in $macro_names} {
            continue
        }
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} {
            continue
        }
        set clock [get_name [lindex $clocks 0]]
        set arrival [get_property $pin arrival_max_rise]
        dict lappend arrivals $clock $arrival
        lappend registers [list $pin $cell $clock $arrival]
    }
    dict for {clock values} $arrivals {
        set mean($clock) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }

    # Registers on port paths (flow/port_clock.tcl, sourced by the ECO)
    set port_cells [port_clock::port_cells]

    # Candidates and the reasons the others stay
    set groups [dict create]
    set candidates [dict create]
    set dropped_for [dict create]
    set failing 0
    set kept [dict create launch 0 hold 0 port 0 driver 0 limit 0]
    set chosen 0
    foreach entry $registers {
        lassign $entry clock_pin cell clock arrival
        set cell_name [get_full_name $cell]
        set data_pin [get_pins -quiet $cell_name/D]
        if {$data_pin eq ""} {
            continue
        }
        set setup [number [get_property $data_pin slack_max]]
        if {$setup >= $threshold_ps} {
            continue
        }
        incr failing
        set inst  [sta::sta_to_db_inst $cell]
        set iterm [$inst findITerm [get_property $clock_pin lib_pin_name]]
        set net [$iterm getNet]
        set driver NULL
        foreach net_iterm [$net getITerms] {
            if {[$net_iterm isOutputSignal]} {
                set driver $net_iterm
            }
        }
        if {$driver eq "NULL"} {
            dict incr kept driver
            continue
        }
        set driver_master [[$driver getInst] getMaster]
        if {[string match BUF* [$driver_master getName]]} {
            set driver_input [get_pins "[[$driver getInst] getName]/A"]
            set shift [expr {$arrival - [get_property $driver_input arrival_max_rise]}]
            set master $driver_master
        } elseif {[string match ICG* [$driver_master getName]]} {
            set shift $gate_delay_ps
            set master $buffer_master
        } else {
            dict incr kept driver
            continue
        }
        if {[dict exists $port_cells $cell_name] && $arrival + $shift > $mean($clock) + $port_target_ps} {
            dict incr kept port
            continue
        }
        dict set candidates $cell_name [list $iterm $inst $master $shift $setup \
            [[$driver getInst] getName] $data_pin $clock_pin]
    }

    # Launch and hold with the shifts of every register that is to move,
    # until no more registers drop out
    set shifts [dict create]
    dict for {cell_name candidate} $candidates {
        dict set shifts $cell_name [lindex $candidate 3]
    }
    for {set round 0} {$round < 8} {incr round} {
        set dropped 0
        dict for {cell_name candidate} $candidates {
            if {![dict exists $shifts $cell_name]} {
                continue
            }
            lassign $candidate iterm inst master shift setup driver_name data_pin clock_pin
            set launch [shifted_slack $clock_pin from max $shifts $path_count]
            if {$launch < $launch_margin_ps} {
                dict unset shifts $cell_name
                dict set dropped_for $cell_name launch
                incr dropped
                continue
            }
            set hold [shifted_slack $data_pin to min $shifts $path_count]
            if {$hold < $hold_margin_ps} {
                dict unset shifts $cell_name
                dict set dropped_for $cell_name hold
                incr dropped
            }
        }
        if {$dropped == 0} {
            break
        }
    }
    dict for {cell_name candidate} $candidates {
        if {![dict exists $shifts $cell_name]} {
            dict incr kept [dict get $dropped_for $cell_name]
            continue
        }
        if {$chosen >= $limit} {
            dict incr kept limit
            continue
        }
        incr chosen
        lassign $candidate iterm inst master shift setup driver_name
        dict lappend groups $driver_name [list $iterm $inst $master $shift $setup]
    }

    # One new buffer for each driver's moved registers
    set index 0
    set moved 0
    dict for {driver_name members} $groups {
        set driver_inst [$block findInst $driver_name]
        set clock_net [[lindex $members 0 0] getNet]
        set master [lindex $members 0 2]
        set sum_x 0
        set sum_y 0
        set worst_setup 1e30
        set shift 0.0
        foreach member $members {
            lassign $member iterm inst member_master member_shift setup
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
            set worst_setup [expr {min($worst_setup, $setup)}]
            set shift [expr {max($shift, $member_shift)}]
        }
        set name capture_clk_buf_$index
        while {[$block findInst $name] ne "NULL"} {
            incr index
            set name capture_clk_buf_$index
        }
        set buffer [odb::dbInst_create $block $master $name]
        set buffer_net [odb::dbNet_create $block ${name}_net]
        $buffer_net setSigType CLOCK
        [$buffer findITerm A] connect $clock_net
        [$buffer findITerm Y] connect $buffer_net
        $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        $buffer setPlacementStatus PLACED
        foreach member $members {
            set iterm [lindex $member 0]
            $iterm disconnect
            $iterm connect $buffer_net
            incr moved
        }
        lappend lines [format "capture skew: %d registers from %s to %s (%s), worst setup %.1f ps, about %.1f ps later" \
            [llength $members] $driver_name $name [$master getName] $worst_setup $shift]
        incr index
    }
    lappend lines [format "capture skew: %d registers under %.1f ps of setup slack; %d moved to %d new buffers; kept: %d by launch slack, %d by hold slack, %d by port skew, %d with no buffer or gate as driver, %d over the limit of %d" \
        $failing $threshold_ps $moved $index [dict get $kept launch] [dict get $kept hold] \
        [dict get $kept port] [dict get $kept driver] [dict get $kept limit] $limit]
    return $lines
}
