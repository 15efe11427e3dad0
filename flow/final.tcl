# ============================================================================
# final.tcl
# Final database, netlist and figures
# ============================================================================

# The routed database after the ECO (flow/detail_route.tcl)
set stage_input $::env(FINAL_INPUT)
source flow/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

write_db  $::env(FLOW_BUILD)/6_final.odb
write_def $::env(FLOW_BUILD)/6_final.def

# Taps and filler have no logic and stay out of the netlist
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical_masters [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_masters $::env(FLOW_BUILD)/6_final.v

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_BUILD)/6_final.spef

# The kit's extraction rules have one corner, so both timing corners read
# the same parasitics.
read_spef -corner slow $::env(FLOW_BUILD)/6_final.spef
read_spef -corner fast $::env(FLOW_BUILD)/6_final.spef

# The constraints follow the parasitics, as in sign-off, since the register
# that the port budgets count from is chosen by its clock arrival when they
# are read (flow/eco.tcl, R21 section 4).
set ::clock_tree_built 1
read_sdc constraints/humpback_plt_func.sdc
set_propagated_clock [all_clocks]

set report $::env(FLOW_BUILD)/6_final_timing.rpt
report_clock_skew -setup > $report
report_clock_skew -hold >> $report
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $report
report_checks -corner fast -path_delay min -group_path_count 5 >> $report

set setup_wns [sta::worst_slack -max -corner slow]
set setup_tns [sta::total_negative_slack -max -corner slow]
set hold_wns  [sta::worst_slack -min -corner fast]
set hold_tns  [sta::total_negative_slack -min -corner fast]

# ----------------------------------------------------------------------------
# Cells and area
# ----------------------------------------------------------------------------
# Taps, filler and decap cells are counted apart from the logic.
set cells  0
set slvt   0
set area   0.0
set macros 0
set physical 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
        incr physical
        continue
    }
    incr cells
    if {[string match *_SL $name]} {
        incr slvt
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set stats [open $::env(FLOW_BUILD)/6_final.txt w]
puts $stats [format "setup_wns_ps     %.1f" $setup_wns]
puts $stats [format "setup_tns_ps     %.1f" $setup_tns]
puts $stats [format "hold_wns_ps      %.1f" $hold_wns]
puts $stats [format "hold_tns_ps      %.1f" $hold_tns]
puts $stats [format "cells            %d" $cells]
puts $stats [format "physical_cells   %d" $physical]
puts $stats [format "macros           %d" $macros]
puts $stats [format "cell_area_um2    %.1f" $area]
puts $stats [format "slvt_pct         %.1f" [expr {100.0 * $slvt / max($cells, 1)}]]
close $stats
puts [format "final: setup WNS %.1f ps, TNS %.1f ps (slow), hold WNS %.1f ps (fast)" $setup_wns $setup_tns $hold_wns]
