# ============================================================================
# balance_tree.tcl
# Insertion-delay balance of the built clock trees
# ============================================================================

# The tree builder balances the clock pins of the gate copies and of the
# free registers, but the registers behind a gate come one gate delay later,
# and the long-wire buffers of -repair_clock_nets are added after the
# builder has balanced the tree. In run L the registers' group means spread
# from 351 to 557 ps at the slow corner, with most of them at 350 to 450 ps.
#
# This step walks each clock's network up from its sinks (register and SRAM
# clock pins) through buffers, inverters and clock gates, and takes for each
# net the latest arrival of any sink below it. A target is set at a high
# percentile of the register arrivals, and each net whose whole subtree lies
# at least one buffer delay below the target gets a buffer in front of all
# its loads. The walk goes from the root down and pads the highest net that
# has room, so that one buffer delays a whole subtree. Where only some of a
# net's loads have room (free registers beside clock gates on one leaf net),
# those loads get a buffer of their own. In a first trial without that rule
# (run M's first tree stage) such free registers stayed 140 ps early and
# set the worst setup path. Arrivals are read again after each pass. Sinks
# later than the target are left as they are.
#
# Procedures only; cts.tcl and global_route.tcl call them.

namespace eval balance {
    variable parent   [dict create]
    variable net_obj  [dict create]
    variable children [dict create]
    variable below    [dict create]
    variable loads    [dict create]
    variable driver   [dict create]
    variable roots    {}
    variable inserted 0
    # Name prefix of the inserted buffers and nets; each stage sets its own.
    variable prefix   clkbal
}

proc balance::is_tree_cell {ref} {
    return [regexp {^(BUF|INV|CLKBUF|HB|ICG)} $ref]
}

# Register and macro clock pins of one clock, with their slow-corner arrival.
proc balance::sinks_of {clock_name} {
    set result {}
    foreach pin [all_registers -clock_pins -clock [get_clocks $clock_name]] {
        lappend result $pin
    }
    # The SRAM clock pins hang on core_clk (cts.tcl).
    if {$clock_name eq "core_clk"} {
        set macro_nets [get_nets -quiet macro_clk_*]
        if {[llength $macro_nets] > 0} {
            foreach pin [get_pins -quiet -of_objects $macro_nets -filter "direction==input"] {
                lappend result $pin
            }
        }
    }
    return $result
}

# Walk up from every sink and record for each net its parent net and the
# latest sink arrival below it.
proc balance::build {clock_name} {
    variable parent
    variable net_obj
    variable children
    variable below
    variable loads
    variable driver
    variable roots
    set parent   [dict create]
    set net_obj  [dict create]
    set children [dict create]
    set below    [dict create]
    set loads    [dict create]
    set driver   [dict create]
    set roots    {}
    set arrivals {}
    foreach pin [balance::sinks_of $clock_name] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
            continue
        }
        if {[string match *macro_clk* [get_full_name [get_nets -of_objects $pin]]] == 0} {
            lappend arrivals $arrival
        }
        set net  [get_nets -of_objects $pin]
        set name [get_full_name $net]
        dict lappend loads $name [list $pin sink $arrival]
        while {1} {
            if {[dict exists $below $name]} {
                if {$arrival > [dict get $below $name]} {
                    dict set below $name $arrival
                }
            } else {
                dict set below $name $arrival
            }
            if {[dict exists $parent $name]} {
                set name [dict get $parent $name]
                if {$name eq ""} {
                    break
                }
                continue
            }
            # First visit of this net: find its driver and parent.
            dict set net_obj $name $net
            set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
            set up ""
            if {[llength $drivers] == 1} {
                set drv  [lindex $drivers 0]
                set cell [get_cells -of_objects $drv]
                set ref  [get_property $cell ref_name]
                dict set driver $name [list $drv $cell $ref]
                if {[balance::is_tree_cell $ref]} {
                    set inputs [get_pins -of_objects $cell -filter "direction==input"]
                    if {[string match ICG* $ref]} {
                        set clock_inputs {}
                        foreach input $inputs {
                            if {[get_property $input lib_pin_name] eq "CLK"} {
                                lappend clock_inputs $input
                            }
                        }
                        set inputs $clock_inputs
                    }
                    if {[llength $inputs] == 1} {
                        set upnet [get_nets -quiet -of_objects [lindex $inputs 0]]
                        if {$upnet ne ""} {
                            set up [get_full_name $upnet]
                            set net $upnet
                            dict lappend loads $up [list [lindex $inputs 0] tree $name]
                        }
                    }
                }
            } else {
                dict set driver $name [list {} {} PORT]
            }
            dict set parent $name $up
            if {$up eq ""} {
                lappend roots $name
                break
            }
            dict lappend children $up $name
            set name $up
        }
    }
    return $arrivals
}

proc balance::percentile {values fraction} {
    set sorted [lsort -real $values]
    set index  [expr {min([llength $sorted] - 1, int($fraction * [llength $sorted]))}]
    return [lindex $sorted $index]
}

# One pass: from each root down, a net whose whole subtree has room for a
# buffer gets one in front of all its loads. Where only some loads have
# room (free registers beside clock gates on one leaf net, say), those loads
# get a buffer of their own, and the walk goes on below the others. Returns
# the number of buffers inserted.
proc balance::pass {target step} {
    variable children
    variable below
    variable loads
    variable roots
    set todo $roots
    set chosen {}
    while {[llength $todo] > 0} {
        set name [lindex $todo 0]
        set todo [lrange $todo 1 end]
        set is_root [expr {[lsearch -exact $roots $name] >= 0}]
        set room [expr {$target - [dict get $below $name]}]
        if {$room >= $step && !$is_root} {
            lappend chosen [list $name {}]
            continue
        }
        if {![dict exists $loads $name]} {
            continue
        }
        # Room of each load pin, the least over its entries
        set pin_room [dict create]
        set pin_obj  [dict create]
        set pin_tree [dict create]
        foreach entry [dict get $loads $name] {
            lassign $entry pin kind key
            set pin_name [get_full_name $pin]
            if {$kind eq "sink"} {
                set load_room [expr {$target - $key}]
            } else {
                set load_room [expr {$target - [dict get $below $key]}]
                dict lappend pin_tree $pin_name $key
            }
            if {![dict exists $pin_room $pin_name] || $load_room < [dict get $pin_room $pin_name]} {
                dict set pin_room $pin_name $load_room
            }
            dict set pin_obj $pin_name $pin
        }
        set group {}
        dict for {pin_name load_room} $pin_room {
            if {$load_room >= $step} {
                lappend group [dict get $pin_obj $pin_name]
            } elseif {[dict exists $pin_tree $pin_name]} {
                lappend todo {*}[dict get $pin_tree $pin_name]
            }
        }
        if {[llength $group] > 0} {
            lappend chosen [list $name $group]
        }
    }
    foreach choice $chosen {
        balance::pad {*}$choice
    }
    return [llength $chosen]
}

proc balance::pad {name group} {
    variable net_obj
    variable driver
    variable inserted
    variable prefix
    set net   [dict get $net_obj $name]
    lassign [dict get $driver $name] drv cell ref
    if {[llength $group] == 0} {
        set group [get_pins -of_objects $net -filter "direction==input"]
    }
    set master BUFx4_ASAP7_75t_L
    if {[regexp {^BUF} $ref] && ![string match *f_* $ref]} {
        set master $ref
    } elseif {[regexp {^BUF} $ref]} {
        set master BUFx12_ASAP7_75t_L
    }
    # The buffer sits at the centre of the loads it drives.
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $group {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set count [llength $group]
    set location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
    insert_buffer -buffer_cell $master -net $net -load_pins $group -location $location \
        -buffer_name ${prefix}_buf_$inserted -net_name ${prefix}_net_$inserted
    incr inserted
}

# Balances one clock on placement or global-route parasitics. Returns
# {target passes buffers}.
proc balance::clock {clock_name fraction step max_passes {parasitics placement}} {
    variable inserted
    set start $inserted
    set arrivals [balance::build $clock_name]
    set target [balance::percentile $arrivals $fraction]
    set passes 0
    for {set pass 1} {$pass <= $max_passes} {incr pass} {
        set count [balance::pass $target $step]
        puts [format "balance %s: pass %d, target %.1f ps, %d buffers" $clock_name $pass $target $count]
        if {$count == 0} {
            break
        }
        incr passes
        estimate_parasitics -$parasitics
        balance::build $clock_name
    }
    return [list $target $passes [expr {$inserted - $start}]]
}
