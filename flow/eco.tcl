# ============================================================================
# eco.tcl
# Electrical and timing repair on the routed wires, sourced by
# flow/detail_route.tcl after its first detailed route
# ============================================================================
# The repair runs in the routing stage's own process. The detailed router
# keeps its view of the routed design there and follows each change that
# repair makes to cells and nets, so that its second run starts from the
# routed wires. A first form of this stage loaded the routed database in a
# process of its own, and its detailed route stood at 6,068,495 violations
# after the first pass (R16).

set dbu [$block getDbUnitsPerMicron]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# The constraints are read once the routed wires' parasitics are in (pass
# 1, below). The port budgets count from the register whose clock arrives
# nearest the mean (at_mean_arrival of the sign-off installation's SDC
# helper), and that register is chosen when the SDC is read. Read on the
# routed database before extraction, with no wire, it was
# u_query_pipe/tag[67] in run W, while the final database with its
# extracted wires gives u_query_pipe/u_bucket_accumulator/.../ud_reg[168]:
# the ECO ended at -0.7 ps, and the same database read -4.7 ps with the
# constraints read after the parasitics and -16.0 ps in the final stage,
# which read them before (R21, section 4).
proc eco_constraints {} {
    set ::clock_tree_built 1
    read_sdc constraints/humpback_plt_func.sdc
    set_propagated_clock [all_clocks]
    # Scan enable is left free, as in the tree stage, so that hold repair
    # also covers the shift paths.
    unset_case_analysis [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Parasitics of the routed wires
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X

proc eco_extract {spef} {
    global platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

# Port skew is judged at the slow corner, as sign-off's worst case: the
# latest port register's distance after its clock's mean latest arrival, and
# the earliest one's before it. The port-clock step moves a port register
# that is more than `eco_port_margin` ps late (flow/port_clock.tcl), 15 ps
# inside the specification's 50 ps.
source flow/port_clock.tcl
set eco_port_margin 35.0

proc eco_figures {} {
    lassign [port_clock::spread] late late_name early early_name
    return [list \
        [sta::worst_slack -max -corner slow] \
        [sta::total_negative_slack -max -corner slow] \
        [sta::worst_slack -min -corner fast] \
        [sta::total_negative_slack -min -corner fast] \
        [sta::worst_slack -min -corner slow] \
        [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count] \
        $late $early]
}

proc eco_port_met {figures} {
    return [expr {[lindex $figures 7] <= $::eco_port_margin}]
}

proc eco_met {figures} {
    lassign $figures setup_wns setup_tns hold_fast hold_fast_tns hold_slow slew cap
    return [expr {$setup_wns >= 0 && $hold_fast >= 0 && $hold_slow >= 0 && $slew == 0 && $cap == 0
        && [eco_port_met $figures]}]
}

set eco_figure_format "setup %.1f / %.1f ps, hold fast %.1f / %.1f ps, hold slow %.1f ps, slew %d, cap %d, port registers %.1f ps late / %.1f ps early"

# Every cell's place and every net's pins as routed, so that the nets that
# repair touches can be listed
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

# ----------------------------------------------------------------------------
# Passes
# ----------------------------------------------------------------------------
# Repair times every net it makes or changes by wire load models (EST-0027),
# since only routed nets have extracted parasitics, and this kit's libraries
# hold no wire load: a new net counts as no wire at all. Run U's single pass
# met hold at +10 ps on those figures and read -11.6 ps at the fast corner
# once the new nets were routed and extracted, and its own scan-enable
# buffers left 17 pins over the slew limit (R19). So the ECO runs in passes:
# each extracts the routed wires, repairs on them, legalizes the changed
# cells and routes only the nets it touched. A pass starts only while the
# extracted figures miss a limit, and there are at most five.
#
# In run X, u_close_unit/forward_post, the last register of scan chain 0,
# behind the tree stage's balance buffer under clkbuf_5_18__f_core_clk_regs,
# stood 54.5 ps after the mean on the first pass's extracted wires and
# 59.2 ps after it at sign-off. The port-clock step ran in the first pass
# only and took only the pt_, cf_ and ahb_ ports, so it never judged that
# register (R23). The step now takes the scan ports as sign-off does and
# runs in every pass, and a pass also starts while a port register is more
# than `eco_port_margin` late. The clock steps of a pass change the tree on
# estimated wires, and its legalization and routing move the new buffers
# and give their nets real wires, so the last pass can still leave a port
# register late. The ECO therefore ends with closing rounds: after the last
# pass, while the extracted wires leave a port register more than
# `eco_port_margin` late, a round moves it (flow/port_clock.tcl), repairs
# hold, legalizes and routes the change, at most twice. Nothing after a
# closing round touches a clock net, and the routing stage's final
# extraction reports the port registers' spread.
set eco_passes 5
set eco_port_rounds 2
set eco_spef(1) $flow_build/5_3_eco_input.spef
set changed_cells 0
array set touched {}
set pass_log {}

for {set pass 1} {$pass <= $eco_passes + $eco_port_rounds} {incr pass} {
    set kind [expr {$pass <= $eco_passes ? "repair" : "port"}]
    if {$pass == 1} {
        eco_extract $eco_spef(1)
        eco_constraints
        set before [eco_figures]
        set figures $before
        puts [format "eco input: $eco_figure_format" {*}$before]
    } else {
        set eco_spef($pass) $flow_build/5_3_eco_pass$pass.spef
        eco_extract $eco_spef($pass)
        set figures [eco_figures]
        puts [format "eco pass %d (%s) input: $eco_figure_format" $pass $kind {*}$figures]
    }
    lappend pass_log [list $pass $figures]
    if {$kind eq "repair" && [eco_met $figures]} {
        puts "eco pass $pass: every limit met on the extracted wires, no repair"
        break
    }
    if {$kind eq "port" && [eco_port_met $figures]} {
        puts "eco pass $pass: every port register within $eco_port_margin ps of its clock's mean, no closing round"
        break
    }

    unset -nocomplain routed_cell routed_net pass_touched
    array set pass_touched {}
    foreach inst [$block getInsts] {
        set routed_cell([$inst getName]) [cell_place $inst]
    }
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            set routed_net([$net getName]) [net_pins $net]
        }
    }

    # ------------------------------------------------------------------------
    # Repair
    # ------------------------------------------------------------------------
    # A later pass that cannot open the router's incremental mode stops the
    # passes and leaves the wires as the pass before routed them.
    if {[catch {global_route -start_incremental} message]} {
        puts "eco pass $pass: incremental global route did not start ($message); passes stop"
        break
    }

    # Clock nets whose driver stands far from its clustered loads get
    # repeaters (flow/clock_repeaters.tcl), in the first pass only. Repair
    # does not touch clock nets, and in run U's tree eleven such nets, 75 to
    # 145 um long, gave their loads 167 to 437 ps of slew at placement RC,
    # up to 35 ps of extra latency on the latest branches of the gated tree.
    if {$pass == 1} {
        source flow/clock_repeaters.tcl
        puts [join [clock_repeaters::run $block 75 45 20 150] "\n"]
    }
    # Capture registers that miss setup behind an early clock and have
    # slack on the paths they launch take their clock one buffer later
    # (flow/capture_skew.tcl), in every repair pass, since repair and
    # routing bring new endpoints under the threshold. In run X the step ran
    # in the first pass only, and the worst endpoints at sign-off were the
    # configuration receiver's slice_count registers behind cf_ready,
    # 21 ps before the mean (R22, R23). Port clocks follow, so that a
    # register that a capture move made late is moved back. Both run before
    # repair, so that hold repair sees the new clocks.
    if {$kind eq "repair"} {
        source flow/capture_skew.tcl
        if {[catch {capture_skew::run $block} message]} {
            puts "capture skew: stopped with an error, no change kept beyond this point: $message"
        } else {
            puts [join $message "\n"]
        }
    }
    if {[catch {port_clock::run $block $eco_port_margin} message]} {
        puts "port clock: stopped with an error, no change kept beyond this point: $message"
    } else {
        puts [join $message "\n"]
    }

    # As at placement and global routing, nets are held to 40 loads and
    # scan_mode is released for the electrical repair (run T: 146 slew
    # misses on the scan_en and scan_mode nets, R18). Later passes leave
    # the slew misses to repeaters placed by the extracted figures
    # (flow/slew_repeaters.tcl): in run V, repair_design changed nothing on
    # the 17 pins over the limit in pass 2, and in pass 3 it stopped the
    # stage (RSZ-0074, no global route to 14 of a net's 15 pins).
    set repair_errors {}
    if {$kind eq "port"} {
        # A closing round repairs hold only.
        if {[catch {repair_timing -hold -hold_margin 10} message]} {
            lappend repair_errors "hold repair: $message"
        }
    } elseif {$pass == 1} {
        set_max_fanout 40 [current_design]
        unset_case_analysis [get_ports scan_mode]
        repair_design -slew_margin 10 -cap_margin 10
        set_case_analysis 0 [get_ports scan_mode]
    } else {
        source flow/slew_repeaters.tcl
        if {[catch {slew_repeaters::run $block 40} message]} {
            lappend repair_errors "slew repeaters: $message"
        } else {
            puts [join $message "\n"]
        }
    }

    # Setup repair over every violating endpoint had not finished a pass in
    # 17 minutes on this design's first routed database, so the first pass
    # takes the worst 5% of them. Later passes start from the few endpoints
    # the first left and take all of them. Buffer removal and rebuffering
    # are left out there. On the extracted wires they could not build the
    # buffered net of a driver (RSZ-0075), and buffer removal then crashed
    # the stage (signal 11 in Resizer::stitchTrees under UnbufferMove, first
    # run of pass 2); rebuffering crashed a copy of the repair in a process
    # of its own (GlobalRouter::getPinGridPositions under BufferMove).
    # An error in a later pass's repair ends the passes once the changes
    # made so far are routed.
    if {$kind eq "port"} {
    } elseif {$pass == 1} {
        repair_timing -setup -setup_margin 5 -repair_tns 5 -skip_last_gasp
        repair_timing -hold -hold_margin 10
    } else {
        if {[catch {repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_last_gasp \
                -skip_buffer_removal -skip_buffering} message]} {
            lappend repair_errors "setup repair: $message"
        }
        if {[catch {repair_timing -hold -hold_margin 10} message]} {
            lappend repair_errors "hold repair: $message"
        }
    }

    # A round of hold repair can stop with endpoints left (RSZ-0064). On
    # trial S's routed database the first round stopped at -68.0 ps and a
    # second one, started from what the first left, ended at +10.0 ps with
    # setup unchanged (R18).
    for {set round 2} {$round <= 3 && [llength $repair_errors] == 0
            && [sta::worst_slack -min -corner fast] < 0} {incr round} {
        if {[catch {repair_timing -hold -hold_margin 10} message]} {
            lappend repair_errors "hold repair round $round: $message"
        }
    }
    foreach message $repair_errors {
        puts "eco pass $pass: $message"
    }

    # ------------------------------------------------------------------------
    # Legalization of the new and resized cells
    # ------------------------------------------------------------------------
    # Cells that repair left alone are locked, so only new and resized
    # cells move, and the other wires stay as routed.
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

    # A net is touched when its pins changed or a cell on it changed or
    # moved.
    set pass_cells 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![info exists routed_cell($name)] || $routed_cell($name) ne [cell_place $inst]} {
            incr pass_cells
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    set pass_touched([$net getName]) 1
                }
            }
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {![$net isSpecial] && [info exists routed_net($name)] && $routed_net($name) ne [net_pins $net]} {
            set pass_touched($name) 1
        }
    }
    incr changed_cells $pass_cells
    array set touched [array get pass_touched]
    puts "eco pass $pass: $pass_cells cells new, resized or moved, [array size pass_touched] nets touched"

    # The routed design still overflows in places, and without
    # -allow_congestion the incremental global route stopped on it
    # (GRT-0116).
    global_route -end_incremental -allow_congestion
    if {$pass_cells == 0 && [array size pass_touched] == 0} {
        if {$kind eq "repair" && $pass < $eco_passes} {
            # The closing rounds still judge the port registers.
            puts "eco pass $pass: repair changed nothing; repair passes stop"
            set pass $eco_passes
            continue
        }
        puts "eco pass $pass: nothing changed; passes stop"
        break
    }

    # ------------------------------------------------------------------------
    # Detailed routing of the changes
    # ------------------------------------------------------------------------
    detailed_route \
        -output_drc  $flow_build/5_3_eco_drc.rpt \
        -output_maze $flow_build/5_3_eco_maze.log \
        {*}$route_options
    if {[llength $repair_errors]} {
        puts "eco pass $pass: repair stopped with an error; passes stop"
        break
    }
}
set channel [open $flow_build/5_3_eco_touched.txt w]
puts $channel [join [lsort [array names touched]] "\n"]
close $channel

set channel [open $flow_build/5_3_eco_passes.txt w]
puts $channel [format "%-5s %10s %12s %10s %12s %10s %6s %4s %9s %10s" pass setup_wns setup_tns hold_fast hold_f_tns hold_slow slew cap port_late port_early]
foreach entry $pass_log {
    lassign $entry number figures
    puts $channel [format "%-5s %10.1f %12.1f %10.1f %12.1f %10.1f %6d %4d %9.1f %10.1f" $number {*}$figures]
}
close $channel

write_db $flow_build/5_3_eco.odb
