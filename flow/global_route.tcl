# ============================================================================
# global_route.tcl
# Global routing on M2 to M7
# ============================================================================

set stage_input $::env(FLOW_BUILD)/5_cts.odb
source flow/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
set_routing_layers -signal M2-M7 -clock M4-M7

# With the stock 0.25 on every layer, the placed design used 41% of M2 and
# 37% of M3 but 11% of M5 and 2% of M7, without overflow. M2 and M3 carry
# the pin access of every cell, so they are derated further and long wires
# move up. The router already takes about 9% of M6 and M7 for the straps,
# so those two are derated less.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.15

# Over the bank macros no cell pin takes tracks, and M6 is the only level
# layer left there, so M5 and M6 keep their whole capacity over the field.
# With the derating, 736 of run H's 1,212 overflows lay over the macros.
set field_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_bank_field/* [$inst getName]]} {
        set box [$inst getBBox]
        lappend field_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set field_region [lmap index {0 1} {
    expr {double([tcl::mathfunc::min {*}[lmap box $field_boxes {lindex $box $index}]]) / $dbu}
}]
lappend field_region {*}[lmap index {2 3} {
    expr {double([tcl::mathfunc::max {*}[lmap box $field_boxes {lindex $box $index}]]) / $dbu}
}]
# M7 is left out: with the M7 straps across the channels, a region setting
# on M7 gave it more derated capacity than it has (GRT-0053) and stopped
# the router (GRT-0229) in a global-routing trial.
foreach layer_name {M5 M6} {
    set_global_routing_region_adjustment $field_region -layer $layer_name -adjustment 0.0
}
puts [format "bank field region without derating: %.3f %.3f %.3f %.3f" {*}$field_region]

# ----------------------------------------------------------------------------
# Clock leaf nets
# ----------------------------------------------------------------------------
# On the built tree, 4,210 register clock pins had more than 60 ps of slew
# at the slow corner, on long leaf nets of gates whose registers lie along
# thin bands. Those nets get local buffers before any wire is routed.
set ::clock_tree_built 1
read_sdc constraints/humpback_plt_func.sdc
estimate_parasitics -placement
source flow/leaf_buffers.tcl
detailed_placement -max_displacement {150 150}

proc report_figures {label} {
    puts [format "%s: setup WNS %.1f ps, TNS %.1f ps (slow), hold WNS %.1f ps (fast), %d slew, %d capacitance" \
        $label [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
        [sta::worst_slack -min -corner fast] [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count]]
}

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
# Pin access is computed first, so that the guides end where the detailed
# router will reach each pin.
pin_access

set congestion_report $::env(FLOW_BUILD)/5_1_grt_congestion.rpt
file delete -force $congestion_report
global_route \
    -congestion_iterations  15 \
    -congestion_report_file $congestion_report \
    -allow_congestion \
    -verbose

# ----------------------------------------------------------------------------
# Congestion by region
# ----------------------------------------------------------------------------
# Each overflowing box is charged to the bank channels, the inner corner, or
# else to the unit that owns most of the cells under it.
set bank_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_bank_field/* [$inst getName]]} {
        set box [$inst getBBox]
        lappend bank_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set field_x0 [tcl::mathfunc::min {*}[lmap box $bank_boxes {lindex $box 0}]]
set field_y0 [tcl::mathfunc::min {*}[lmap box $bank_boxes {lindex $box 1}]]
set field_x1 [tcl::mathfunc::max {*}[lmap box $bank_boxes {lindex $box 2}]]
set field_y1 [tcl::mathfunc::max {*}[lmap box $bank_boxes {lindex $box 3}]]

# The notch is the largest placement blockage, and its southwest corner is
# the inner corner of the L.
set notch_area 0
foreach blockage [$block getBlockages] {
    set box  [$blockage getBBox]
    set area [expr {double([$box getDX]) * [$box getDY]}]
    if {$area > $notch_area} {
        set notch_area $area
        set corner_x   [$box xMin]
        set corner_y   [$box yMin]
    }
}
set corner_reach [expr {30 * $dbu}]

# Cells that the flow added have no hierarchy and are not counted.
set bin    [expr {10 * $dbu}]
set owners [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first / $name] < 0} {
        continue
    }
    set unit [lindex [split $name /] 0]
    lassign [$inst getLocation] x y
    set key "[expr {$x / $bin}],[expr {$y / $bin}]"
    if {[dict exists $owners $key $unit]} {
        dict set owners $key $unit [expr {[dict get $owners $key $unit] + 1}]
    } else {
        dict set owners $key $unit 1
    }
}

set zones      [dict create]
set zone_boxes [dict create]
if {[file exists $congestion_report]} {
    set channel [open $congestion_report r]
    while {[gets $channel line] >= 0} {
        if {[regexp {violation type: (\S+)} $line -> direction]} {
            continue
        }
        if {[regexp {overflow:(-?\d+)} $line -> overflow]} {
            continue
        }
        if {![regexp {bbox = \( *([-\d.]+), *([-\d.]+) *\) - \( *([-\d.]+), *([-\d.]+) *\) on Layer (\S+)} \
                  $line -> x0 y0 x1 y1 layer]} {
            continue
        }
        # The report names no layer, only the direction.
        if {$layer eq "-"} {
            set layer [string tolower $direction]
        }
        set x [expr {round(($x0 + $x1) / 2 * $dbu)}]
        set y [expr {round(($y0 + $y1) / 2 * $dbu)}]
        set zone ""
        if {$x >= $field_x0 && $x <= $field_x1 && $y >= $field_y0 && $y <= $field_y1} {
            set zone "bank field, over macros"
            set inside 0
            foreach box $bank_boxes {
                lassign $box bx0 by0 bx1 by1
                if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
                    set inside 1
                }
            }
            if {!$inside} {
                set zone "bank field, channels"
            }
        } elseif {abs($x - $corner_x) < $corner_reach && abs($y - $corner_y) < $corner_reach} {
            set zone "inner corner"
        } else {
            set key "[expr {$x / $bin}],[expr {$y / $bin}]"
            set zone "unit [lindex [lsort -stride 2 -index 1 -integer -decreasing \
                [expr {[dict exists $owners $key] ? [dict get $owners $key] : {none 0}}]] 0]"
        }
        dict incr zones "$zone|$layer" $overflow
        dict incr zone_boxes "$zone|$layer"
    }
    close $channel
}

set zone_lines {}
dict for {key overflow} $zones {
    lassign [split $key |] zone layer
    lappend zone_lines [format "%-30s %-10s %6d boxes %8d overflow" $zone $layer [dict get $zone_boxes $key] $overflow]
}
if {[llength $zone_lines] == 0} {
    set zone_lines [list "no overflowing box"]
}
puts [join $zone_lines "\n"]

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
# The order is the installed flow's own global-route stage: repair_design
# on global-route parasitics, then legalization inside an incremental global
# route, then repair_timing, and legalization inside a second incremental
# global route. In run L, repair_design run inside the incremental global
# route (so that every buffer it inserted was routed at once over a
# congested field) had not finished its first iteration after three hours.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
report_figures "before repair"

# The tree stage's insertion-delay balance is not repeated here: run in
# the incremental global route, each inserted buffer was routed at once
# through the congested field (GlobalRouter::updateDirtyRoutes under
# insert_buffer), and the first pass had not ended after twelve minutes.

# As at placement, nets are held to 40 loads and scan_mode is released for the electrical
# repair. In run T, 144 clock-gate SE pins failed sign-off's 320 ps slew
# limit at SS on scan_en nets of up to 140 loads driven by BUFx24 (386 ps),
# which every repair had sized by estimated wires rather than split, and two
# pins on scan_mode, which case analysis holds constant in the flow, so
# repair never saw them (464 ps).
set_max_fanout 40 [current_design]
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_mode]
global_route -start_incremental
detailed_placement -max_displacement {150 150}
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_figures "after repair_design"

repair_timing -setup -setup_margin 0 -repair_tns 20 -skip_last_gasp

# Hold is not repaired in this stage; the ECO stage repairs it on extracted
# parasitics. On global-route parasitics each hold buffer was routed at once
# through the congested field (GlobalRouter::updateDirtyRoutes under
# RepairHold::makeHoldDelay), and 2,062 failing endpoints would have taken
# hours. On placement parasitics 140 endpoints failed, but legalization
# after that repair stopped the process with a segmentation fault in
# GlobalRouter::addDirtyNet, on a hold buffer's net that the router had not
# been given, also when an estimate on global-route parasitics came between
# the two (run M, R15).
global_route -start_incremental
detailed_placement -max_displacement {150 150}
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(FLOW_BUILD)/5_1_grt_congestion_post_repair.rpt
check_placement -verbose

# Cells added in this stage take the supplies
global_connect

write_guides $::env(FLOW_BUILD)/5_1_grt.guide
write_db $::env(FLOW_BUILD)/5_1_grt.odb

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
report_figures "after repair"

set report $::env(FLOW_BUILD)/5_1_grt_timing.rpt
report_clock_skew -setup > $report
report_checks -corner slow -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $report
report_checks -corner fast -path_delay min -group_path_count 3 >> $report

set setup_wns [sta::worst_slack -max -corner slow]
set setup_tns [sta::total_negative_slack -max -corner slow]
set hold_wns  [sta::worst_slack -min -corner fast]

set stats [open $::env(FLOW_BUILD)/5_1_grt.txt w]
puts $stats [format "setup_wns_ps     %.1f" $setup_wns]
puts $stats [format "setup_tns_ps     %.1f" $setup_tns]
puts $stats [format "hold_wns_ps      %.1f" $hold_wns]
puts $stats [join $zone_lines "\n"]
close $stats
puts [format "global route: setup WNS %.1f ps, TNS %.1f ps (slow), hold WNS %.1f ps (fast)" $setup_wns $setup_tns $hold_wns]
