# ============================================================================
# clock_report.tcl
# Clock insertion delay and skew of the final database
# ============================================================================

set flow_build $::env(FLOW_BUILD)
set database   $flow_build/6_final.odb
set parasitics $flow_build/6_final.spef
set report     $flow_build/6_final_clocks.txt
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
if {[info exists ::env(CHECK_SPEF)]} {
    set parasitics $::env(CHECK_SPEF)
}
if {[info exists ::env(CLOCK_REPORT)]} {
    set report $::env(CLOCK_REPORT)
}

foreach path [list $database $parasitics] {
    if {![file isfile $path]} {
        error "clock_report: $path not found"
    }
}

# ----------------------------------------------------------------------------
# Slow corner with extracted parasitics
# ----------------------------------------------------------------------------
set corners {slow}
source scripts/corner_libraries.tcl
read_db $database
read_sdc constraints/humpback_plt_func.sdc
read_spef -corner slow $parasitics
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Clock pins by group
# ----------------------------------------------------------------------------
# Clock gates are not sinks of the tree and stay out of every group. The
# read clock of the register file has no timing check, so the macros' clock
# pins are the inputs that a clock reaches.
set register_pins {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match ICG* $master] && $master ni $macro_names} {
        lappend register_pins $pin
    }
}
set macro_pins {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[llength [get_property $pin clocks]]} {
            lappend macro_pins $pin
        }
    }
}
set falling_pins {}
foreach pin [all_registers -clock_pins -fall_clock [all_clocks]] {
    dict set falling_pins [get_full_name $pin] 1
}

# A port register is a flip-flop whose D pin a pt_, cf_, ahb_ or scan_in
# input reaches, or whose output reaches such an output or a scan_out,
# through combinational logic alone, as sign-off counts them. Case analysis
# holds the functional mode, so scan enable reaches no register, but the
# last register of each scan chain drives its scan_out in that mode too,
# and the functional constraints give the scan ports budgets.
set port_patterns {pt_* cf_* ahb_* scan_in* scan_out*}
set port_inputs  [get_ports -filter "direction == input" $port_patterns]
set port_outputs [get_ports -filter "direction == output" $port_patterns]
set port_cells {}
foreach pin [concat \
        [get_fanout -from $port_inputs -flat -endpoints_only -trace_arcs enabled] \
        [get_fanin -to $port_outputs -flat -startpoints_only -trace_arcs enabled]] {
    if {[get_property $pin is_port]} {
        continue
    }
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
}
set port_pins {}
foreach pin $register_pins {
    if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
        lappend port_pins $pin
    }
}

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------
# The latency of a pin is midway between the early and late arrival of its
# active edge, so the 5% derates of both sides cancel to the nominal delay.
proc insertion_delays {pins} {
    set delays {}
    foreach pin $pins {
        set edge rise
        if {[dict exists $::falling_pins [get_full_name $pin]]} {
            set edge fall
        }
        set early [get_property $pin arrival_min_$edge]
        set late  [get_property $pin arrival_max_$edge]
        foreach clock [get_property $pin clocks] {
            dict lappend delays [get_name $clock] [expr {0.5 * ($early + $late)}]
        }
    }
    return $delays
}

set groups [dict create \
    registers         [insertion_delays $register_pins] \
    "port registers"  [insertion_delays $port_pins] \
    "SRAM clock pins" [insertion_delays $macro_pins]]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set failures {}
set out [open $report w]
puts $out "Clock insertion delay and skew at the slow corner, propagated clocks"
puts $out "database    $database"
puts $out "parasitics  $parasitics"
puts $out ""
puts $out [format "%-9s  %-15s  %6s  %8s  %8s  %8s  %8s" \
    clock group pins min_ps mean_ps max_ps skew_ps]
set clock_names {}
foreach clock [all_clocks] {
    lappend clock_names [get_name $clock]
}
foreach clock [lsort $clock_names] {
    dict for {group delays} $groups {
        set values {}
        if {[dict exists $delays $clock]} {
            set values [dict get $delays $clock]
        }
        if {![llength $values]} {
            puts $out [format "%-9s  %-15s  %6d  %8s  %8s  %8s  %8s" $clock $group 0 - - - -]
            if {$group eq "registers"} {
                lappend failures "$clock reaches no register clock pin"
            }
            continue
        }
        set low  [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts $out [format "%-9s  %-15s  %6d  %8.1f  %8.1f  %8.1f  %8.1f" \
            $clock $group [llength $values] $low $mean $high [expr {$high - $low}]]
    }
}
close $out

if {![llength $port_pins]} {
    lappend failures "no port register found"
}
if {![llength $macro_pins]} {
    lappend failures "no SRAM clock pin found"
}

set text [open $report]
puts [read $text]
close $text
if {[llength $failures]} {
    error "clock_report: [join $failures {, }]"
}
