# ============================================================================
# eco_size.tcl
# Upsizing on the routed database, after the threshold swaps
# ============================================================================
# Setup misses that the threshold swaps (flow/eco_vt.tcl) leave are mended
# by upsizing cells only: no pin swap, clone or buffer, so that every net
# keeps its pins and its extracted parasitics stay attached while repair
# judges its moves. The routing stage's later passes also swapped pins, and
# a net whose pins change is timed without wire until it is routed again:
# in run Y the third pass read +5.4 ps on that estimate for a result of
# -25.8 ps once routed (R23). Hold repair follows with the margin of the
# routing stage.
#
# The stage follows the usual ECO round on a routed database: filler out,
# incremental global routing opened, the repair, legalization of the new and
# resized cells with every other cell locked, the wires of each net whose
# pins changed or moved destroyed, the incremental global route closed,
# detailed routing of those nets, filler back. The nets that the routing
# stage's last detailed route left with a violation (5_3_eco_drc.rpt) are
# routed again as well: run Y's ECO ended with 16 of them, two of them
# shorts (R23). When the input meets setup and hold and has no such net,
# the database is written unchanged.

set stage_input $::env(FLOW_BUILD)/5_4_vt.odb
source flow/load.tcl

set block [ord::get_db_block]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

read_spef -corner slow $flow_build/5_3_eco.spef
read_spef -corner fast $flow_build/5_3_eco.spef
set ::clock_tree_built 1
read_sdc constraints/humpback_plt_func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

proc size_figures {} {
    return [list \
        [sta::worst_slack -max -corner slow] \
        [sta::total_negative_slack -max -corner slow] \
        [sta::worst_slack -min -corner fast] \
        [sta::total_negative_slack -min -corner fast] \
        [sta::worst_slack -min -corner slow]]
}
set size_format "setup %.1f / %.1f ps, hold fast %.1f / %.1f ps, hold slow %.1f ps (estimate)"
set before [size_figures]
puts [format "size input: $size_format" {*}$before]

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}
proc cell_place {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Nets with a routing violation after the routing stage
set violation_nets {}
set channel [open $flow_build/5_3_eco_drc.rpt]
while {[gets $channel line] >= 0} {
    if {![regexp {^\s*srcs:} $line]} {
        continue
    }
    foreach token [regexp -all -inline {net:\S+} $line] {
        set name [string range $token 4 end]
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ ""} $name]]
        }
        if {$net eq "NULL"} {
            error "size: net $name of the routing stage's violation report is not in the database"
        }
        if {![$net isSpecial] && [lsearch -exact $violation_nets [$net getName]] < 0} {
            lappend violation_nets [$net getName]
        }
    }
}
close $channel
puts "size: [llength $violation_nets] nets with a routing violation after the routing stage"

set changed_cells 0
set touched_nets 0
file delete -force $flow_build/5_5_size_drc.rpt
lassign $before setup_wns setup_tns hold_fast hold_fast_tns hold_slow
if {$setup_wns < 0 || $hold_fast < 0 || $hold_slow < 0 || [llength $violation_nets] > 0} {
    remove_fillers
    foreach inst [$block getInsts] {
        set routed_cell([$inst getName]) [cell_place $inst]
    }
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            set routed_net([$net getName]) [net_pins $net]
        }
    }

    set_routing_layers -signal M2-M7 -clock M4-M7
    global_route -start_incremental

    if {$setup_wns < 0} {
        repair_timing -setup -sequence sizeup -setup_margin 2 -repair_tns 100 -skip_last_gasp
    }
    if {[sta::worst_slack -min -corner fast] < 10 || [sta::worst_slack -min -corner slow] < 10} {
        repair_timing -hold -hold_margin 10
    }
    puts [format "size repair: $size_format" {*}[size_figures]]

    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists routed_cell($name)] && $routed_cell($name) eq [cell_place $inst]
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    array set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![info exists routed_cell($name)] || $routed_cell($name) ne [cell_place $inst]} {
            incr changed_cells
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    set touched([$net getName]) 1
                }
            }
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {![$net isSpecial] && [info exists routed_net($name)] && $routed_net($name) ne [net_pins $net]} {
            set touched($name) 1
        }
    }
    foreach name $violation_nets {
        set touched($name) 1
    }
    foreach name [array names touched] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    set touched_nets [array size touched]
    puts "size: $changed_cells cells new, resized or moved, $touched_nets nets rerouted"

    global_route -end_incremental -allow_congestion
    detailed_route \
        -output_drc  $flow_build/5_5_size_drc.rpt \
        -output_maze $flow_build/5_5_size_maze.log \
        -drc_report_iter_step 5 \
        -droute_end_iter      20 \
        -or_seed              1 \
        -verbose              1

    filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
        FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
    global_connect
    check_placement -verbose
}

set drc_count 0
if {[file exists $flow_build/5_5_size_drc.rpt]} {
    set channel [open $flow_build/5_5_size_drc.rpt]
    while {[gets $channel line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr drc_count
        }
    }
    close $channel
}
set antenna_nets [check_antennas -report_file $flow_build/5_5_size_antenna.rpt]

set channel [open $flow_build/5_5_size.txt w]
foreach label {setup_wns_ps setup_tns_ps hold_wns_fast_ps hold_tns_fast_ps hold_wns_slow_ps} value $before {
    puts $channel [format "%-20s %12.1f" input_$label $value]
}
puts $channel [format "%-20s %12d" cells_changed $changed_cells]
puts $channel [format "%-20s %12d" nets_rerouted $touched_nets]
puts $channel [format "%-20s %12d" drc_violations $drc_count]
puts $channel [format "%-20s %12s" antenna_nets $antenna_nets]
close $channel
puts "size: $drc_count routing violations, $antenna_nets antenna nets"

write_db $flow_build/5_5_size.odb
