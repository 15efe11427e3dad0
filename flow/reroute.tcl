# ============================================================================
# reroute.tcl
# Detailed routing again from the guides, every signal wire destroyed
# ============================================================================
# The routing stage's ECO routes only the nets that each pass touches, in
# the router's own process. In run Y, 16 violations that its second pass
# left in one spot of the lifting unit (two shorts among them) stayed
# through the three later passes (R23). A detailed route in a process of
# its own, on a routed database with its wires in place, stood at 6,377,300
# violations after its first iteration on run Y's database, as a first
# form of the routing stage's ECO had on run Q's (R16, R23). This stage
# therefore destroys every signal wire, keeps each net's guide, and routes
# the whole design again as the routing stage's first detailed route does,
# with the same options. Its parasitics are extracted for the threshold
# swaps that follow (flow/eco_vt.tcl).

set stage_input $::env(FLOW_BUILD)/5_route.odb
source flow/load.tcl

set block [ord::get_db_block]

remove_fillers

set destroyed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "reroute: wires of $destroyed nets destroyed"

set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
file delete -force $flow_build/5_5_reroute_drc.rpt
detailed_route \
    -output_drc  $flow_build/5_5_reroute_drc.rpt \
    -output_maze $flow_build/5_5_reroute_maze.log \
    -drc_report_iter_step 5 \
    -droute_end_iter      20 \
    -or_seed              1 \
    -verbose              1

set drc_count 0
set channel [open $flow_build/5_5_reroute_drc.rpt]
while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" $line]} {
        incr drc_count
    }
}
close $channel
set antenna_nets [check_antennas -report_file $flow_build/5_5_reroute_antenna.rpt]

filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
    FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $flow_build/5_5_reroute.odb

# Extraction rewrites the wires in its own order, so it runs only once the
# database is written (as in flow/detail_route.tcl).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_build/5_5_reroute.spef

set channel [open $flow_build/5_5_reroute.txt w]
puts $channel [format "%-20s %12d" nets_rerouted $destroyed]
puts $channel [format "%-20s %12d" drc_violations $drc_count]
puts $channel [format "%-20s %12s" antenna_nets $antenna_nets]
close $channel
puts "reroute: $drc_count routing violations, $antenna_nets antenna nets"
