# ============================================================================
# detail_route.tcl
# Detailed routing, the ECO on the routed wires, antenna check and filler
# ============================================================================

set stage_input $::env(FLOW_BUILD)/5_1_grt.odb
source flow/load.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Net names of the tree stage's own repeaters
# ----------------------------------------------------------------------------
# The tree stage gives the bank clock spines and the output buffer's tap and
# feed repeaters the same name for the cell and for the net it drives. In
# SPEF a node of net N is written N:k, which a reader takes for pin k of cell
# N: on trial S's routed database, reading the extracted SPEF dropped 1,001
# nodes of these eight clock nets (STA-1652), and with the nets renamed the
# setup slack read -29.6 ps instead of -41.5 ps (R18). The nets get a suffix
# before anything is extracted.
foreach net [$block getNets] {
    set name [$net getName]
    if {[regexp {^(bank_clk_spine_[0-9]+|output_clk_tap|output_clk_feed_[0-9]+)$} $name]
            && [$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        puts "net $name renamed ${name}_net"
    }
}

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
# M1 carries only the cells' own pins and rails, and nothing may be drawn
# above M7 on this stack. The cap on passes bounds the run time, and any
# violation left is counted in the stage's figures. Run F's first route
# had 30 violations after 15 passes, 39 after 20 and 13 after 40.
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set route_options [list \
    -drc_report_iter_step 5 \
    -droute_end_iter      20 \
    -or_seed              1 \
    -verbose              1]
detailed_route \
    -output_drc  $::env(FLOW_BUILD)/5_2_route_drc.rpt \
    -output_maze $::env(FLOW_BUILD)/5_2_route_maze.log \
    {*}$route_options

# The routed database is saved before anything else can stop the stage.
write_db $::env(FLOW_BUILD)/5_2_route.odb

proc count_drc {report} {
    set count 0
    if {[file exists $report]} {
        set channel [open $report r]
        while {[gets $channel line] >= 0} {
            if {[string match "violation type:*" $line]} {
                incr count
            }
        }
        close $channel
    }
    return $count
}
set route_drc [count_drc $::env(FLOW_BUILD)/5_2_route_drc.rpt]

# ----------------------------------------------------------------------------
# ECO on the routed wires
# ----------------------------------------------------------------------------
# The ECO runs in this process, after the first detailed route, so that the
# router keeps its own view of the routed design and its second run takes
# only the changes that repair makes (flow/eco.tcl).
source flow/eco.tcl

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The kit has no diode cell, so a violation can only be mended by a layer
# jump, which needs another routing pass.
set antenna_report $::env(FLOW_BUILD)/5_route_antenna.rpt
set antenna_nets [check_antennas -report_file $antenna_report]
puts "antenna violations: $antenna_nets"

# ----------------------------------------------------------------------------
# Filler
# ----------------------------------------------------------------------------
# Each threshold flavour has its own implant, so every flavour's filler is
# offered (DPL-0050 stopped the first run, which offered only LVT).
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
    FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $::env(FLOW_BUILD)/5_route.odb

# ----------------------------------------------------------------------------
# Figures on the new wires
# ----------------------------------------------------------------------------
# Extraction rewrites the wires in its own order, which stacks a V1 on a V2
# without the M2 between them, and the GDS of run Q then broke V1.M2.EN.2
# 54,559 times. It runs only once the routed database is written.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_build/5_3_eco.spef
read_spef -corner slow $flow_build/5_3_eco.spef
read_spef -corner fast $flow_build/5_3_eco.spef
set after [eco_figures]
puts [format "eco result: $eco_figure_format" {*}$after]

set channel [open $flow_build/5_3_eco_passes.txt a]
puts $channel [format "%-5s %10.1f %12.1f %10.1f %12.1f %10.1f %6d %4d %9.1f %10.1f" result {*}$after]
close $channel

set stats [open $flow_build/5_3_eco.txt w]
foreach label {setup_wns_ps setup_tns_ps hold_wns_fast_ps hold_tns_fast_ps hold_wns_slow_ps slew_violations cap_violations port_late_ps port_early_ps} \
        value_before $before value_after $after {
    puts $stats [format "%-20s %12.1f %12.1f" $label $value_before $value_after]
}
puts $stats [format "%-20s %12d" cells_changed $changed_cells]
puts $stats [format "%-20s %12d" nets_touched [array size touched]]
puts $stats [format "%-20s %12d" drc_violations [count_drc $flow_build/5_3_eco_drc.rpt]]
close $stats


set drc_count [count_drc $::env(FLOW_BUILD)/5_3_eco_drc.rpt]
set stats [open $::env(FLOW_BUILD)/5_route.txt w]
puts $stats [format "drc_violations_before_eco %d" $route_drc]
puts $stats [format "drc_violations   %d" $drc_count]
puts $stats [format "antenna_nets     %s" $antenna_nets]
close $stats
puts "route: $route_drc DRC violations before the ECO, $drc_count after it, $antenna_nets antenna nets"
