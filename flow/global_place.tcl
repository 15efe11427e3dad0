# ============================================================================
# global_place.tcl
# Timing-driven global placement and scan stitching
# ============================================================================

set stage_input $::env(FLOW_BUILD)/3_scan.odb
source flow/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Scan enable is left free here, so that hold repair also covers the shift
# paths. Sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]

set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density 0.60

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Flops are ordered by clock branch within 20 um tiles, each group along a
# serpentine of 10 um bands, and cut into equal chains, four on core_clk and
# one on fab_clk. SDFH has only QN, so every
# stage inverts.
proc domain_flops {clock_name} {
    set block [ord::get_db_block]
    set names {}
    foreach cell [all_registers -cells -clock $clock_name] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend names [$inst getName]
        }
    }
    return $names
}

proc serpentine {names} {
    set block [ord::get_db_block]
    set band [expr {10.0 * [$block getDbUnitsPerMicron]}]
    set keyed {}
    foreach name $names {
        set box  [[$block findInst $name] getBBox]
        set row  [expr {int([$box yMin] / $band)}]
        set x    [$box xMin]
        if {$row % 2 == 1} {
            set x [expr {-$x}]
        }
        lappend keyed [list $row $x $name]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

# Flops of one clock branch (one gate's output, or the free clock) stay
# together in the chain, because branches' clocks arrive up to a few hundred
# ps apart and every stage between two of them needs hold buffers. A group
# is one branch's flops within one 20 um tile, ordered along the serpentine,
# and groups follow the serpentine of their centroids over the tiles. With
# whole branches as groups, 367 stages spanned more than 50 um, some of them
# across the bank field, and global routing overflowed twice as much.
proc branch_order {names} {
    set block [ord::get_db_block]
    set tile  [expr {20.0 * [$block getDbUnitsPerMicron]}]
    set groups [dict create]
    foreach name $names {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        set net [[$inst findITerm CLK] getNet]
        dict lappend groups "[$net getName] [expr {int($x / $tile)}] [expr {int($y / $tile)}]" $name
    }

    set keyed {}
    dict for {key members} $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach name $members {
            lassign [[$block findInst $name] getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set count [llength $members]
        set row [expr {int($sum_y / $count / $tile)}]
        set x   [expr {$sum_x / $count}]
        if {$row % 2 == 1} {
            set x [expr {-$x}]
        }
        lappend keyed [list $row $x $members]
    }

    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered {*}[serpentine [lindex $entry 2]]
    }
    return $ordered
}

# A synchronizer's first stage never ends a chain, so it changes places with
# the nearest flop inwards that is not one. A swap with the next flop alone
# leaves a first stage at the end when the next flop is one too; with the
# outline held at the goal's box, chain 4 ended on a first stage in the
# floorplan check, and this is the only order that gives that.
proc clear_ends {chain} {
    set last [expr {[llength $chain] - 1}]
    foreach {end step} [list 0 1 $last -1] {
        if {![string match *stage1* [lindex $chain $end]]} {
            continue
        }
        for {set inner [expr {$end + $step}]} {$inner >= 0 && $inner <= $last} {incr inner $step} {
            if {![string match *stage1* [lindex $chain $inner]]} {
                set held [lindex $chain $end]
                lset chain $end [lindex $chain $inner]
                lset chain $inner $held
                break
            }
        }
        if {[string match *stage1* [lindex $chain $end]]} {
            error "scan: every flop of a chain is a synchronizer's first stage"
        }
    }
    return $chain
}

# Each chain must end on a flop that is known after reset, so that scan_out
# is never unknown in functional mode. The flop with a dominant synchronous
# reset (Yosys names it $_SDFF_ or $_SDFFE_) on the ungated clock that lies
# nearest to a chain's end changes places with the flop there.
proc end_on_reset {ordered chain_length clock_net} {
    set block [ord::get_db_block]
    set candidates {}
    foreach name $ordered {
        set inst [$block findInst $name]
        if {([string match {*$_SDFF_P*} $name] || [string match {*$_SDFFE_P*} $name])
            && [[$inst findITerm CLK] getNet] eq $clock_net} {
            lappend candidates $name
        }
    }
    set total [llength $ordered]
    for {set end [expr {$chain_length - 1}]} {1} {incr end $chain_length} {
        if {$end >= $total} {
            set end [expr {$total - 1}]
        }
        lassign [[$block findInst [lindex $ordered $end]] getLocation] end_x end_y
        set best ""
        set best_span 0
        foreach name $candidates {
            lassign [[$block findInst $name] getLocation] x y
            set span [expr {abs($x - $end_x) + abs($y - $end_y)}]
            if {$best eq "" || $span < $best_span} {
                set best $name
                set best_span $span
            }
        }
        if {$best eq ""} {
            error "no flop with reset on [$clock_net getName] to end a chain"
        }
        set candidates [lsearch -all -inline -exact -not $candidates $best]
        set position [lsearch -exact $ordered $best]
        lset ordered $position [lindex $ordered $end]
        lset ordered $end $best
        if {$end == $total - 1} {
            return $ordered
        }
    }
}

proc stitch {chain index} {
    set block [ord::get_db_block]

    set scan_in  [$block findBTerm "scan_in\[$index\]"]
    set in_net   [$scan_in getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in_$index"]
        $scan_in connect $in_net
    }

    set previous $in_net
    foreach name $chain {
        set inst [$block findInst $name]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "${name}_scan"]
        }
        set previous [$output getNet]
    }

    # The RTL ties scan outputs low, so the port leaves its tie net first,
    # and the tie cell with any port buffer behind it is removed.
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set old_net  [$scan_out getNet]
    if {$old_net ne "NULL"} {
        $scan_out disconnect
    }
    while {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
        set loads   {}
        set drivers {}
        foreach iterm [$old_net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            } else {
                lappend loads $iterm
            }
        }
        if {[llength $loads] > 0 || [llength $drivers] != 1} {
            break
        }
        set driver [lindex $drivers 0]
        set master [[$driver getMaster] getName]
        set next_net NULL
        if {[string match BUF* $master]} {
            set next_net [[$driver findITerm A] getNet]
        } elseif {![string match TIE* $master]} {
            break
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old_net
        set old_net $next_net
    }
    $scan_out connect $previous
}

set chain_count  4
set core_flops   [branch_order [domain_flops core_clk]]
set chain_length [expr {([llength $core_flops] + $chain_count - 1) / $chain_count}]
set core_flops   [end_on_reset $core_flops $chain_length [[$block findBTerm core_clk] getNet]]
set fab_flops    [branch_order [domain_flops fab_clk]]
set fab_flops    [end_on_reset $fab_flops [llength $fab_flops] [[$block findBTerm fab_clk] getNet]]
set chain_report {}
for {set index 0} {$index < $chain_count} {incr index} {
    set first [expr {$index * $chain_length}]
    set chain [clear_ends [lrange $core_flops $first [expr {$first + $chain_length - 1}]]]
    stitch $chain $index
    lappend chain_report [format "chain %d core_clk %5d" $index [llength $chain]]
}
set chain [clear_ends $fab_flops]
stitch $chain 4
lappend chain_report [format "chain 4 fab_clk  %5d" [llength $chain]]
puts [join $chain_report "\n"]

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
# Cells go onto rows here, so that checks after this stage see none in the
# notch or the corridor.
detailed_placement

# Cells added in this stage take the supplies
global_connect

write_db $::env(FLOW_BUILD)/4_1_global.odb

set stats [open $::env(FLOW_BUILD)/4_1_global.txt w]
puts $stats [join $chain_report "\n"]
close $stats
