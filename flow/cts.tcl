# ============================================================================
# cts.tcl
# Clock trees, timing repair and legalization
# ============================================================================

set stage_input $::env(FLOW_BUILD)/4_place.odb
source flow/load.tcl
source flow/clock_groups.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# Scan enable is left free here, so that hold repair also covers the shift
# paths. Sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]

set cells_placed [llength [$block getInsts]]

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# The tree builder gives macros a tree of their own, which would clock the
# 20 SRAMs well ahead of the registers. Their clock pins are taken off the
# clock net here and joined to the register tree once it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
            lappend macro_clock_pins $iterm
            $iterm disconnect
        }
    }
}
puts "macro clock pins taken off: [llength $macro_clock_pins]"

# ----------------------------------------------------------------------------
# Clock gates by placement
# ----------------------------------------------------------------------------
source flow/split_gates.tcl
detailed_placement -max_displacement {150 150}
estimate_parasitics -placement
repair_design

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# Both clocks are built in one call, from the clock ports only. The gated
# nets get no tree of their own, since each gate copy drives at most eight
# registers within 12 um. With a tree under every gate, the gated branches
# were 50 to 225 ps deep and the builder padded everything else to them.
# Leaf clusters are kept to 10 sinks within 30 um, because longer leaf nets
# reached 268 ps of clock slew at the slow corner. Clock nets keep the
# default rules, to avoid the ODB-0445 stop that the tree's non-default
# rules can cause in repair_timing.
estimate_parasitics -placement
set root_nets {}
foreach port {core_clk fab_clk} {
    lappend root_nets [[[$block findBTerm $port] getNet] getName]
}
clock_tree_synthesis \
    -clk_nets            $root_nets \
    -root_buf            BUFx12_ASAP7_75t_L \
    -buf_list            {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size         10 \
    -sink_clustering_max_diameter 30 \
    -balance_levels \
    -obstruction_aware \
    -apply_ndr           none \
    -repair_clock_nets

set cells_tree [llength [$block getInsts]]

# ----------------------------------------------------------------------------
# Tree buffers off the bank field
# ----------------------------------------------------------------------------
# The builder put about 75 buffers on the last bank channel although all
# their loads lay east of the field, so their nets crossed the last bank
# column on M6 or went round a macro on M2 and M3 (run M: all 170 register
# clock pins over 60 ps at TT were on 17 such leaf nets). A buffer in the
# field whose loads all lie outside it moves to their centre, as long as
# that centre lies outside the field too, leaves first, until none moves.
#
# In run T one buffer in the field (clkbuf_5_18__f_core_clk_regs) fed leaf
# buffers 30 to 37 um north of it and two 24 um east, so its centre lay in
# the field and it stayed; a dummy load of the builder's (clkload100) in the
# field also kept it there. Both worst setup paths and the port-register
# skew miss of run T were captured on that branch, 82 ps late. Dummy loads
# (clkload*) therefore do not count and are removed with the move, and where
# the loads lie on more than one side of the field, the buffer is copied:
# each side's loads get a copy of the same cell at their centre, fed from
# the buffer's own input net, so the branch keeps its depth.
set field_box {}
foreach inst [$block getInsts] {
    if {[string match u_bank_field/u_bank_*/u_macro [$inst getName]]} {
        set box [$inst getBBox]
        if {$field_box eq ""} {
            set field_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
            lassign $field_box x0 y0 x1 y1
            set field_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
    }
}
lassign $field_box field_x0 field_y0 field_x1 field_y1

set field_moves  0
set field_splits 0
set field_loads_removed 0
set split_master_index 0
proc field_side {x y x0 y0 x1 y1} {
    # The side of the field box that a point outside it lies beyond the
    # furthest, or "" inside the box.
    set excess [dict create west [expr {$x0 - $x}] east [expr {$x - $x1}] \
        south [expr {$y0 - $y}] north [expr {$y - $y1}]]
    set best ""
    set best_excess 0
    dict for {side value} $excess {
        if {$value > $best_excess} {
            set best $side
            set best_excess $value
        }
    }
    return $best
}
while {1} {
    set moved 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver NULL
        set loads {}
        set dummies {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[string match clkload* [[$iterm getInst] getName]]} {
                lappend dummies [$iterm getInst]
            } else {
                lappend loads $iterm
            }
        }
        if {$driver eq "NULL" || [llength $loads] == 0 || ![string match BUF* [[$driver getMaster] getName]]} {
            continue
        }
        lassign [$driver getLocation] x y
        if {$x < $field_x0 || $x > $field_x1 || $y < $field_y0 || $y > $field_y1} {
            continue
        }
        set groups [dict create]
        set outside 1
        foreach iterm $loads {
            lassign [[$iterm getInst] getLocation] load_x load_y
            set side [field_side $load_x $load_y $field_x0 $field_y0 $field_x1 $field_y1]
            if {$side eq ""} {
                set outside 0
                break
            }
            dict lappend groups $side $iterm
        }
        if {!$outside} {
            continue
        }
        foreach dummy $dummies {
            odb::dbInst_destroy $dummy
            incr field_loads_removed
        }
        # The largest group keeps the buffer; each other group gets a copy.
        set sides [lsort -decreasing -command [list apply {{groups a b} {
            expr {[llength [dict get $groups $a]] - [llength [dict get $groups $b]]}
        }} $groups] [dict keys $groups]]
        set input_net [[$driver findITerm A] getNet]
        set first 1
        foreach side $sides {
            set members [dict get $groups $side]
            set sum_x 0.0
            set sum_y 0.0
            foreach iterm $members {
                lassign [[$iterm getInst] getLocation] load_x load_y
                set sum_x [expr {$sum_x + $load_x}]
                set sum_y [expr {$sum_y + $load_y}]
            }
            set centre_x [expr {round($sum_x / [llength $members])}]
            set centre_y [expr {round($sum_y / [llength $members])}]
            if {$first} {
                $driver setLocation $centre_x $centre_y
                set first 0
                continue
            }
            set copy     [odb::dbInst_create $block [$driver getMaster] clk_field_split_$split_master_index]
            set copy_net [odb::dbNet_create $block clk_field_split_${split_master_index}_net]
            $copy_net setSigType CLOCK
            [$copy findITerm A] connect $input_net
            [$copy findITerm Y] connect $copy_net
            foreach iterm $members {
                $iterm disconnect
                $iterm connect $copy_net
            }
            $copy setLocation $centre_x $centre_y
            $copy setPlacementStatus PLACED
            puts "clock buffer [$driver getName] copied for its $side loads: [$copy getName], [llength $members] loads"
            incr split_master_index
            incr field_splits
        }
        incr moved
    }
    incr field_moves $moved
    if {$moved == 0} {
        break
    }
}
puts "clock buffers moved off the bank field: $field_moves, copies for split loads: $field_splits, dummy loads removed: $field_loads_removed"

# ----------------------------------------------------------------------------
# Output buffer tap
# ----------------------------------------------------------------------------
# The output buffer's registers hung on three branches that left the trunk
# beside the bank field and ran about 190 um east, and its port registers
# arrived at 511 to 572 ps against a register mean of 480 ps (run M). Its
# leaf buffers move onto one tap at their centre, fed from the trunk's first
# register net through repeaters about 60 um apart, so that the tap arrives
# early and the balance below pads it to the common target.
set tap_leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
        continue
    }
    foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [string match u_output_buffer/* [[$iterm getInst] getName]]} {
            lappend tap_leaves $inst
            break
        }
    }
}
set feed_net [$block findNet clknet_0_core_clk_regs]
if {[llength $tap_leaves] == 0 || $feed_net eq "NULL"} {
    error "output buffer tap: [llength $tap_leaves] leaf buffers, feed net $feed_net"
}
set sum_x 0.0
set sum_y 0.0
foreach inst $tap_leaves {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set tap_x [expr {round($sum_x / [llength $tap_leaves])}]
set tap_y [expr {round($sum_y / [llength $tap_leaves])}]

set repeater_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set tap     [odb::dbInst_create $block $repeater_master output_clk_tap]
set tap_net [odb::dbNet_create $block output_clk_tap]
$tap_net setSigType CLOCK
[$tap findITerm Y] connect $tap_net
$tap setLocation $tap_x $tap_y
$tap setPlacementStatus PLACED
foreach inst $tap_leaves {
    set input [$inst findITerm A]
    $input disconnect
    $input connect $tap_net
}

# The feed runs east at the height of the tree's root, south of the notch,
# and then south to the tap.
foreach iterm [$feed_net getITerms] {
    if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] feed_x feed_y
    }
}
set half_height_um [expr {[[$block getDieArea] yMax] / 2.0 / $dbu}]
set feed_y [expr {min($feed_y, round(($half_height_um - 10.0) * $dbu))}]
set step [expr {round(60.0 * $dbu)}]
set points {}
for {set x [expr {$feed_x + $step}]} {$x < $tap_x} {incr x $step} {
    lappend points [list $x $feed_y]
}
for {set y [expr {$feed_y - $step}]} {$y > $tap_y + $step / 2} {incr y [expr {-$step}]} {
    lappend points [list $tap_x $y]
}
set upstream $feed_net
set index 0
foreach point $points {
    set repeater     [odb::dbInst_create $block $repeater_master output_clk_feed_$index]
    set repeater_net [odb::dbNet_create $block output_clk_feed_$index]
    $repeater_net setSigType CLOCK
    [$repeater findITerm A] connect $upstream
    [$repeater findITerm Y] connect $repeater_net
    $repeater setLocation {*}$point
    $repeater setPlacementStatus PLACED
    set upstream $repeater_net
    incr index
}
[$tap findITerm A] connect $upstream
puts "output buffer tap: [llength $tap_leaves] leaf buffers, [llength $points] repeaters"
global_connect
detailed_placement -max_displacement {150 150}

# ----------------------------------------------------------------------------
# Arrivals on the built tree
# ----------------------------------------------------------------------------
# The constraints are read with the tree built, so that clocks propagate and
# the balance target can be taken from the registers' arrivals.
set ::clock_tree_built 1
read_sdc constraints/humpback_plt_func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
source flow/balance_tree.tcl
set balance_fraction 0.975
set core_target [balance::percentile [balance::build core_clk] $balance_fraction]
puts [format "core_clk register arrival at the %.1f%% point: %.1f ps (slow)" \
    [expr {100 * $balance_fraction}] $core_target]

# ----------------------------------------------------------------------------
# Macros onto the register tree
# ----------------------------------------------------------------------------
# Tree nets are found from the core_clk port down through the tree buffers,
# stopping at clock gates, so that no macro hangs on a gated net. A leaf net
# is one that clocks a register.
set leaves    {}
set tree_nets {}
set pending [list [list [[$block findBTerm core_clk] getNet] NULL]]
while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net driver
    set pending [lrange $pending 1 end]
    if {$driver ne "NULL"} {
        lappend tree_nets [list $net $driver]
    }
    set clocks_register 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            set output [$inst getFirstOutput]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend pending [list [$output getNet] $inst]
            }
        } elseif {[string match SDFH* $master] || [string match DFF* $master]} {
            set clocks_register 1
        }
    }
    if {$clocks_register && $driver ne "NULL"} {
        lappend leaves [list $net $driver]
    }
}
puts "core_clk tree nets: [llength $tree_nets], register leaf nets: [llength $leaves]"

# Each tree net's arrival is read at its driver's output.
set tree_arrival [dict create]
foreach entry $tree_nets {
    lassign $entry net driver
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net eq ""} {
        continue
    }
    set output [get_pins -quiet -of_objects $sta_net -filter "direction==output"]
    if {[llength $output] != 1} {
        continue
    }
    set arrival [get_property [lindex $output 0] arrival_max_rise]
    if {[string is double -strict $arrival]} {
        dict set tree_arrival [$net getName] $arrival
    }
}

# Each macro clock pin gets a buffer of its own beside the pin. It hangs on
# the tree net within 60 um of the pin whose arrival lies closest below the
# registers' target less 60 ps (the buffer and its wire), so that the
# balance step below pads the pin up to the target with a short chain. In
# run L the pins took the latency of their nearest leaf, which for the
# output buffer's SRAMs was one of the late branches (622 ps against
# registers at 350 to 450 ps). Where no tree net lies in reach, the pin
# takes the net that feeds its nearest leaf buffer.
set macro_reach [expr {60 * $dbu}]
set macro_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set hung {}
set index 0
foreach iterm $macro_clock_pins {
    set pin   [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best_net  NULL
    set best_arrival -1e9
    set best_span 0
    foreach entry $tree_nets {
        lassign $entry net driver
        if {![dict exists $tree_arrival [$net getName]]} {
            continue
        }
        lassign [$driver getLocation] x y
        set span [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        set arrival [dict get $tree_arrival [$net getName]]
        if {$span <= $macro_reach && $arrival <= $core_target - 60.0 && $arrival > $best_arrival} {
            set best_net     $net
            set best_arrival $arrival
            set best_span    $span
        }
    }
    set rule "tree net in reach"
    if {$best_net eq "NULL"} {
        set rule "nearest leaf"
        foreach leaf $leaves {
            lassign $leaf net driver
            lassign [$driver getLocation] x y
            set span [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best_net eq "NULL" || $span < $best_span} {
                set best_net  [[$driver findITerm A] getNet]
                set best_span $span
            }
        }
    }
    if {$best_net eq "NULL"} {
        error "no core_clk tree net for [[$iterm getInst] getName]"
    }
    set parent_net $best_net
    set buffer [odb::dbInst_create $block $macro_buffer_master macro_clkbuf_$index]
    set buffer_net [odb::dbNet_create $block macro_clk_$index]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect $parent_net
    [$buffer findITerm Y] connect $buffer_net
    $iterm connect $buffer_net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    lappend hung [format "%-40s %-5s %-36s %6.1f um  %s" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$parent_net getName] [expr {double($best_span) / $dbu}] $rule]
    incr index
}
global_connect
puts [join $hung "\n"]

# ----------------------------------------------------------------------------
# Bank clock spines
# ----------------------------------------------------------------------------
# A bank's clock pin hung on the nearest suitable tree net by its driver's
# place, and that net could cross bank columns (run M: the b5 pin's net
# spanned 95 um across two columns and arrived at 617 ps against a register
# mean of 480 ps). The four clock pins of each channel's banks get one
# buffer at the channel's north mouth, on the parent net of the pin buffer
# nearest the mouth, and their pin buffers move into the channel, so that no
# bank clock net crosses a column. The balance below pads the spine.
set spine_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set mouth_y [expr {$field_y1 + round(1.7 * $dbu)}]
set channel_buffers [dict create]
foreach iterm $macro_clock_pins {
    set inst [$iterm getInst]
    if {![string match u_bank_field/* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set facing_edges {}
    foreach other [$block getInsts] {
        if {![string match u_bank_field/u_bank_*/u_macro [$other getName]]} {
            continue
        }
        set other_box [$other getBBox]
        if {[$inst getOrient] eq "MY" && [$other_box xMin] > [$box xMax]} {
            lappend facing_edges [$other_box xMin]
        } elseif {[$inst getOrient] ne "MY" && [$other_box xMax] < [$box xMin]} {
            lappend facing_edges [$other_box xMax]
        }
    }
    if {[$inst getOrient] eq "MY"} {
        set channel_x [expr {([$box xMax] + [tcl::mathfunc::min {*}$facing_edges]) / 2}]
    } else {
        set channel_x [expr {([$box xMin] + [tcl::mathfunc::max {*}$facing_edges]) / 2}]
    }
    set channel_key $channel_x
    foreach candidate [[$iterm getNet] getITerms] {
        if {[$candidate isOutputSignal]} {
            dict lappend channel_buffers $channel_key [list [$candidate getInst] $channel_x]
        }
    }
}
set spine_index 0
dict for {channel_key entries} $channel_buffers {
    set entries [lsort -decreasing -integer -command {apply {{a b} {
        expr {[lindex [[lindex $a 0] getLocation] 1] - [lindex [[lindex $b 0] getLocation] 1]}
    }}} $entries]
    lassign [lindex $entries 0] top_buffer channel_x
    set parent_net [[$top_buffer findITerm A] getNet]
    set spine     [odb::dbInst_create $block $spine_master bank_clk_spine_$spine_index]
    set spine_net [odb::dbNet_create $block bank_clk_spine_$spine_index]
    $spine_net setSigType CLOCK
    [$spine findITerm A] connect $parent_net
    [$spine findITerm Y] connect $spine_net
    $spine setLocation $channel_x $mouth_y
    $spine setPlacementStatus PLACED
    foreach entry $entries {
        lassign $entry buffer
        set input [$buffer findITerm A]
        $input disconnect
        $input connect $spine_net
        lassign [$buffer getLocation] x y
        $buffer setLocation $channel_x $y
    }
    puts "bank clock spine $spine_index: [llength $entries] pins, parent [$parent_net getName]"
    incr spine_index
}
global_connect

# Gated branches whose registers lie on both arms of the L get buffers at
# their centroid in the notch, up to about 60 um from the nearest row, so
# legalization may move a cell further than its default reach.
detailed_placement -max_displacement {150 150}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------
# Port budgets count from the registers' mean clock arrival, which the
# macro buffers and legalization have moved, so the constraints are read
# again before the balance.
read_sdc constraints/humpback_plt_func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Insertion-delay balance
# ----------------------------------------------------------------------------
# Subtrees and loads that lie at least 30 ps below the clock's target get a
# buffer at their root, one per pass, until none has room (balance_tree.tcl).
set cells_before_balance [llength [$block getInsts]]
set balance_lines {}
foreach clock_name {core_clk fab_clk} {
    lassign [balance::clock $clock_name $balance_fraction 30.0 12] target passes buffers
    lappend balance_lines [format "balance %-8s target %.1f ps, %d passes, %d buffers" \
        $clock_name $target $passes $buffers]
}
puts [join $balance_lines "\n"]
set balance_buffers [expr {[llength [$block getInsts]] - $cells_before_balance}]
detailed_placement -max_displacement {150 150}
global_connect

# Port budgets count from the registers' mean arrival, which the balance
# has moved, so the constraints are read once more.
read_sdc constraints/humpback_plt_func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

set group_rows [clock_group_table]
set group_means [lmap row $group_rows {lindex $row 3}]
puts [format "clock groups: %d, mean arrival from %.1f to %.1f ps (slow)" [llength $group_rows] \
    [tcl::mathfunc::min {*}$group_means] [tcl::mathfunc::max {*}$group_means]]
set groups_report [open $::env(FLOW_BUILD)/5_cts_groups.rpt w]
puts $groups_report [report_clock_groups $group_rows]
close $groups_report

# Sign-off holds register clock pins to 60 ps of slew at the typical
# corner. The slow corner is reported here as the harder bound.
set clock_slew_worst 0.0
set clock_slew_over  0
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    set clock_slew_worst [expr {max($clock_slew_worst, $slew)}]
    if {$slew > 60.0} {
        incr clock_slew_over
    }
}
puts [format "clock pin slew: worst %.1f ps (slow), %d pins over 60 ps" $clock_slew_worst $clock_slew_over]

set setup_wns_tree [sta::worst_slack -max -corner slow]
set setup_tns_tree [sta::total_negative_slack -max -corner slow]
set hold_wns_tree  [sta::worst_slack -min -corner fast]
puts [format "tree: setup WNS %.1f ps, TNS %.1f ps (slow), hold WNS %.1f ps (fast)" \
    $setup_wns_tree $setup_tns_tree $hold_wns_tree]

set tree_report $::env(FLOW_BUILD)/5_cts_tree_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded > $tree_report
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded >> $tree_report
write_db $::env(FLOW_BUILD)/5_cts_tree.odb

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# The 50 ps hold requirement of the macro inputs is in their Liberty views,
# so it needs no margin of its own here.
# Setup repair works on the worst paths only here, because a full pass over
# about 1,400 violating endpoints had not finished one iteration in 17
# minutes. Global route repairs again on better parasitics.
repair_timing -setup -setup_margin 0 -repair_tns 0
set cells_setup [llength [$block getInsts]]

repair_timing -hold -hold_margin 10
set cells_hold [llength [$block getInsts]]

detailed_placement -max_displacement {150 150}
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Figures are taken in functional mode again, with scan_en held at 0.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

set report $::env(FLOW_BUILD)/5_cts_timing.rpt
report_clock_skew -setup > $report
report_clock_skew -hold >> $report
report_clock_latency >> $report
report_checks -corner slow -path_delay max -group_path_count 3 -fields {slew cap fanout} \
    -format full_clock_expanded >> $report
report_checks -corner fast -path_delay min -group_path_count 3 -format full_clock_expanded >> $report

set macro_inputs [get_pins -quiet {u_bank_field/u_bank_*/u_macro/*_in* u_dir_reader/u_dir*/u_macro/*_in* u_output_buffer/u_obuf*/u_macro/*_in*}]
report_checks -corner fast -path_delay min -to $macro_inputs -format full_clock_expanded >> $report
report_checks -corner slow -path_delay max -to $macro_inputs -format full_clock_expanded >> $report

report_clock_skew -setup
report_clock_latency

set setup_wns [sta::worst_slack -max -corner slow]
set setup_tns [sta::total_negative_slack -max -corner slow]
set hold_wns  [sta::worst_slack -min -corner fast]
set core_mean_slow [mean_clock_arrival core_clk slow]
set core_mean_fast [mean_clock_arrival core_clk fast]
set fab_mean_slow  [mean_clock_arrival fab_clk slow]

# Cells added in this stage take the supplies
global_connect

write_db $::env(FLOW_BUILD)/5_cts.odb

set stats [open $::env(FLOW_BUILD)/5_cts.txt w]
puts $stats [format "core_clk_mean_latency_slow_ps  %.1f" $core_mean_slow]
puts $stats [format "core_clk_mean_latency_fast_ps  %.1f" $core_mean_fast]
puts $stats [format "fab_clk_mean_latency_slow_ps   %.1f" $fab_mean_slow]
puts $stats [format "tree_setup_wns_ps              %.1f" $setup_wns_tree]
puts $stats [format "tree_setup_tns_ps              %.1f" $setup_tns_tree]
puts $stats [format "tree_hold_wns_ps               %.1f" $hold_wns_tree]
puts $stats [format "setup_wns_ps                   %.1f" $setup_wns]
puts $stats [format "setup_tns_ps                   %.1f" $setup_tns]
puts $stats [format "hold_wns_ps                    %.1f" $hold_wns]
puts $stats [format "clock_buffers                  %d" [expr {$cells_tree - $cells_placed}]]
puts $stats [format "setup_repair_cells             %d" [expr {$cells_setup - $cells_tree}]]
puts $stats [format "hold_buffers                   %d" [expr {$cells_hold - $cells_setup}]]
puts $stats [format "clock_pin_slew_worst_ps        %.1f" $clock_slew_worst]
puts $stats [format "clock_pins_over_60ps           %d" $clock_slew_over]
puts $stats [format "balance_buffers                %d" $balance_buffers]
puts $stats [join $balance_lines "\n"]
puts $stats [format "macro_clock_pins               %d" [llength $hung]]
puts $stats [join $hung "\n"]
close $stats
puts [format "cts: setup WNS %.1f ps, TNS %.1f ps (slow), hold WNS %.1f ps (fast)" $setup_wns $setup_tns $hold_wns]
