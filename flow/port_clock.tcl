# ============================================================================
# port_clock.tcl
# Port registers whose clock arrives late against the mean of all registers
# ============================================================================
# Sign-off holds each register on a port path within 50 ps of the mean
# clock arrival of all registers (the specification's clock section). In run
# U, 23 of the level builder's stage1_data registers, all on the pt_ input
# paths, hung on three leaf buffers (clkbuf_leaf_358 to _360) behind a
# balance buffer of 54 ps that the tree stage had put under
# clkbuf_5_18__f_core_clk_regs to bring that subtree to the 97.5% point of
# the register arrivals, and they reached 485.5 ps against a mean of
# 426.9 ps at SS (R19). The registers on the same leaf nets that are not on
# port paths are balanced against their own neighbours and stay.
#
# For each clock, a port register whose latest arrival exceeds the mean of
# the latest arrivals of all registers by more than `margin_ps` moves to a
# new leaf buffer, a copy of its own leaf buffer, hung on the nearest net up
# the tree (through buffers only, never past a clock gate) from which the
# new buffer reaches the registers no later than the mean plus `target_ps`,
# counting the old leaf buffer's delay and wire for the new one. The new
# buffer starts at the old one's place and the ECO's legalization moves it
# to a free site. Timing must be loaded with the routed wires' parasitics.
# Returns a list of report lines, the last one a summary.

namespace eval port_clock {}

proc port_clock::driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc port_clock::pin_of {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Registers by clock as {pin clock arrival}, with the mean latest arrival of
# each clock's registers in the array named by `mean_name`
proc port_clock::registers {mean_name} {
    upvar $mean_name mean
    set macro_names {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64}
    set arrivals [dict create]
    set register_pins {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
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
        lappend register_pins [list $pin $clock $arrival]
    }
    dict for {clock values} $arrivals {
        set mean($clock) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    return $register_pins
}

# Registers on port paths, as a dict keyed by cell name. Sign-off counts
# every port with a budget, the scan ports too: in run X it found
# u_close_unit/forward_post, the last register of scan chain 0, 59.2 ps late
# on the path to scan_out[0], while this step, which then took only the pt_,
# cf_ and ahb_ ports, never judged it (R22, R23). Scan enable and test mode
# are held by case analysis in sign-off's modes and the resets reach only
# their synchronizers' first stages.
proc port_clock::port_cells {} {
    set port_patterns {pt_* cf_* ahb_* scan_in* scan_out*}
    set port_inputs  [get_ports -filter "direction == input" $port_patterns]
    set port_outputs [get_ports -filter "direction == output" $port_patterns]
    set port_cells [dict create]
    foreach pin [concat \
            [get_fanout -from $port_inputs -flat -endpoints_only -trace_arcs enabled] \
            [get_fanin -to $port_outputs -flat -startpoints_only -trace_arcs enabled]] {
        if {[get_property $pin is_port]} {
            continue
        }
        dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
    }
    return $port_cells
}

# The worst port register on each side of its clock's mean latest arrival:
# {late_ps late_register early_ps early_register}, late_ps being the most
# that a port register arrives after the mean and early_ps the most that one
# arrives before it. Timing must be loaded with the routed wires'
# parasitics.
proc port_clock::spread {} {
    set register_pins [registers mean]
    set port_cells [port_cells]
    set late -1e30
    set early -1e30
    set late_name ""
    set early_name ""
    foreach entry $register_pins {
        lassign $entry pin clock arrival
        set cell_name [get_full_name [get_cells -of_objects $pin]]
        if {![dict exists $port_cells $cell_name]} {
            continue
        }
        if {$arrival - $mean($clock) > $late} {
            set late [expr {$arrival - $mean($clock)}]
            set late_name $cell_name
        }
        if {$mean($clock) - $arrival > $early} {
            set early [expr {$mean($clock) - $arrival}]
            set early_name $cell_name
        }
    }
    if {$late_name eq ""} {
        error "port clock: no port register found"
    }
    return [list $late $late_name $early $early_name]
}

proc port_clock::run {block {margin_ps 35.0} {target_ps 15.0}} {
    set lines {}

    # Registers by clock, with their latest arrival, and the registers on
    # port paths
    set register_pins [registers mean]
    set port_cells [port_cells]

    # Late port registers, grouped by the buffer that drives their clock pin
    set groups [dict create]
    foreach clock [lsort [array names mean]] {
        set count 0
        foreach entry $register_pins {
            if {[lindex $entry 1] eq $clock} {
                incr count
            }
        }
        lappend lines [format "port clock: %s mean latest arrival %.1f ps over %d registers" \
            $clock $mean($clock) $count]
    }
    set late 0
    foreach entry $register_pins {
        lassign $entry pin clock arrival
        set cell_name [get_full_name [get_cells -of_objects $pin]]
        if {![dict exists $port_cells $cell_name] || $arrival <= $mean($clock) + $margin_ps} {
            continue
        }
        incr late
        set inst  [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        set driver [driver_of [$iterm getNet]]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            lappend lines "port clock: $cell_name at [format %.1f $arrival] ps has no buffer as its clock driver, left"
            continue
        }
        dict lappend groups [[$driver getInst] getName] [list $iterm $arrival $clock]
    }

    set index 0
    set moved 0
    dict for {leaf_name members} $groups {
        set leaf [$block findInst $leaf_name]
        set leaf_input [$leaf findITerm A]
        set leaf_input_arrival [get_property [pin_of $leaf_input] arrival_max_rise]
        set worst_delay 0.0
        set clock ""
        foreach member $members {
            lassign $member iterm arrival clock
            set worst_delay [expr {max($worst_delay, $arrival - $leaf_input_arrival)}]
        }
        # Up the tree: the net into the present buffer, then the net into its
        # driver, while the driver is a buffer.
        set current $leaf
        set chosen_net NULL
        set estimate 0.0
        for {set level 0} {$level < 8} {incr level} {
            set input_net [[$current findITerm A] getNet]
            set upstream [driver_of $input_net]
            if {$upstream eq "NULL" || ![string match BUF* [[[$upstream getInst] getMaster] getName]]} {
                break
            }
            set current [$upstream getInst]
            set up_input [$current findITerm A]
            set up_net [$up_input getNet]
            # The new buffer takes the arrival at the upstream buffer's input,
            # the same wire as the leaf had, and the leaf's delay.
            set estimate [expr {[get_property [pin_of $up_input] arrival_max_rise] + $worst_delay}]
            if {$estimate <= $mean($clock) + $target_ps} {
                set chosen_net $up_net
                break
            }
        }
        if {$chosen_net eq "NULL"} {
            lappend lines "port clock: [llength $members] registers on $leaf_name, no net up the tree reaches the mean, left"
            continue
        }
        set name port_clk_buf_$index
        while {[$block findInst $name] ne "NULL"} {
            incr index
            set name port_clk_buf_$index
        }
        set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
        set buffer_net [odb::dbNet_create $block ${name}_net]
        $buffer_net setSigType CLOCK
        [$buffer findITerm A] connect $chosen_net
        [$buffer findITerm Y] connect $buffer_net
        $buffer setLocation {*}[$leaf getLocation]
        $buffer setPlacementStatus PLACED
        foreach member $members {
            set iterm [lindex $member 0]
            $iterm disconnect
            $iterm connect $buffer_net
            incr moved
        }
        set worst_arrival [expr {$leaf_input_arrival + $worst_delay}]
        lappend lines [format "port clock: %d registers from %s (latest %.1f ps) to %s on %s, estimate %.1f ps" \
            [llength $members] $leaf_name $worst_arrival $name [$chosen_net getName] $estimate]
        incr index
    }
    lappend lines "port clock: $late late port registers, $moved moved to $index new leaf buffers"
    return $lines
}
