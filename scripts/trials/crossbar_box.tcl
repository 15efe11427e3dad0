# ============================================================================
# crossbar_box.tcl
# Trial: crossbar and arbiter moved into a box above the bank field (R15)
# ============================================================================
# Trial: crossbar and arbiter moved into a box above the bank field's middle,
# then the placement stage's repair and legalization, then global routing only.
set stage_input $::env(SRC_BUILD)/4_1_global.odb
source flow/load.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
unset_case_analysis [get_ports scan_en]

set box_x0 $::env(BOX_X0); set box_x1 $::env(BOX_X1); set box_y0 $::env(BOX_Y0); set box_y1 $::env(BOX_Y1)
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match u_crossbar/* $name] || [string match u_bank_arbiter/* $name]} {
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} { continue }
        lappend moved $inst
    }
}
set xs [lmap i $moved {lindex [$i getLocation] 0}]
set ys [lmap i $moved {lindex [$i getLocation] 1}]
set mx0 [tcl::mathfunc::min {*}$xs]; set mx1 [tcl::mathfunc::max {*}$xs]
set my0 [tcl::mathfunc::min {*}$ys]; set my1 [tcl::mathfunc::max {*}$ys]
puts [format "moving %d cells from x %.1f-%.1f y %.1f-%.1f" [llength $moved] [expr {$mx0/1000.0}] [expr {$mx1/1000.0}] [expr {$my0/1000.0}] [expr {$my1/1000.0}]]
foreach inst $moved {
    lassign [$inst getLocation] x y
    set nx [expr {int(($box_x0 + ($x - $mx0) / double($mx1 - $mx0) * ($box_x1 - $box_x0)) * $dbu)}]
    set ny [expr {int(($box_y0 + ($y - $my0) / double($my1 - $my0) * ($box_y1 - $box_y0)) * $dbu)}]
    $inst setLocation $nx $ny
}
estimate_parasitics -placement
puts [format "after move: setup WNS %.1f ps" [sta::worst_slack -max -corner slow]]
buffer_ports -inputs -outputs
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
puts [format "trial place: setup WNS %.1f ps, TNS %.1f ps (slow), hold WNS %.1f ps (fast)" [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
report_checks -corner slow -path_delay max -group_path_count 3 > $::env(FLOW_BUILD)/trial_place.rpt
global_connect
write_db $::env(FLOW_BUILD)/4_place.odb

set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.15
set field_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_bank_field/* [$inst getName]]} {
        set box [$inst getBBox]
        lappend field_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set field_region [lmap index {0 1} {expr {double([tcl::mathfunc::min {*}[lmap box $field_boxes {lindex $box $index}]]) / $dbu}}]
lappend field_region {*}[lmap index {2 3} {expr {double([tcl::mathfunc::max {*}[lmap box $field_boxes {lindex $box $index}]]) / $dbu}}]
foreach layer_name {M5 M6 M7} {
    set_global_routing_region_adjustment $field_region -layer $layer_name -adjustment 0.0
}
pin_access
global_route -congestion_iterations 15 -congestion_report_file $::env(FLOW_BUILD)/trial_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
puts [format "trial grt: setup WNS %.1f ps, TNS %.1f ps (slow), hold WNS %.1f ps (fast)" [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
