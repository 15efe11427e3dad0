# ============================================================================
# place.tcl
# Repair, legalization and timing repair
# ============================================================================

set stage_input $::env(FLOW_BUILD)/4_1_global.odb
source flow/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# Scan enable is left free here, so that hold repair also covers the shift
# paths. Sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
# Nets are held to 40 loads and scan_mode is released for the electrical
# repair. In run T, 144 clock-gate SE pins failed sign-off's 320 ps slew
# limit at SS on scan_en nets of up to 140 loads driven by BUFx24 (386 ps),
# which every repair had sized by estimated wires rather than split, and two
# pins on scan_mode, which case analysis holds constant in the flow, so
# repair never saw them (464 ps).
set_max_fanout 40 [current_design]
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports scan_mode]
detailed_placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Figures are taken in functional mode again, with scan_en held at 0.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set report $::env(FLOW_BUILD)/4_place_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 3 -fields {slew cap fanout} > $report
report_checks -corner fast -path_delay min -group_path_count 3 >> $report

set bank_address [get_pins -quiet u_bank_field/u_bank_*/u_macro/addr_in*]
if {[llength $bank_address] > 0} {
    puts "arbiter to bank address:"
    report_checks -corner slow -path_delay max -to $bank_address -format end
    report_checks -corner slow -path_delay max -to $bank_address >> $report
}
set close_cells [get_cells -quiet u_close_unit/*]
if {[llength $close_cells] > 0} {
    puts "close unit loop:"
    report_checks -corner slow -path_delay max -from $close_cells -to $close_cells -format end
    report_checks -corner slow -path_delay max -from $close_cells -to $close_cells >> $report
}

set setup_wns [sta::worst_slack -max -corner slow]
set setup_tns [sta::total_negative_slack -max -corner slow]
set hold_wns  [sta::worst_slack -min -corner fast]

set cells 0
set slvt  0
set area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Cells added in this stage take the supplies
global_connect

write_db $::env(FLOW_BUILD)/4_place.odb
write_def $::env(FLOW_BUILD)/4_place.def

set stats [open $::env(FLOW_BUILD)/4_place.txt w]
puts $stats [format "setup_wns_ps     %.1f" $setup_wns]
puts $stats [format "setup_tns_ps     %.1f" $setup_tns]
puts $stats [format "hold_wns_ps      %.1f" $hold_wns]
puts $stats [format "cells            %d" $cells]
puts $stats [format "cell_area_um2    %.1f" $area]
puts $stats [format "slvt_pct         %.1f" [expr {100.0 * $slvt / max($cells, 1)}]]
close $stats
puts [format "place: setup WNS %.1f ps, TNS %.1f ps (slow), hold WNS %.1f ps (fast)" $setup_wns $setup_tns $hold_wns]
