# ============================================================================
# floorplan.tcl
# Notched outline, macro field, pins and taps
# ============================================================================

set stage_input $::env(FLOW_BUILD)/1_synth.v
source flow/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# Macro origins sit on the site grid in x and on the M4 track pitch in y, so
# that the macros' M4 pins line up with routing tracks.
proc on_sites {value} {
    return [expr {0.054 * ceil($value / 0.054 - 1e-6)}]
}

proc on_tracks {value} {
    return [expr {0.048 * round($value / 0.048)}]
}

# ----------------------------------------------------------------------------
# Outline size
# ----------------------------------------------------------------------------
# The L is a 3:2 box less its northeast quarter, and its area holds the
# synthesized cells and the macros at 50% utilization.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set target_utilization 0.50
set outline_area [expr {($cell_area + $macro_area) / $target_utilization}]
set box_area     [expr {$outline_area / 0.75}]

# Half widths are snapped to the site and M5 pitch, half heights to rows.
set site_grid 0.432
set row_grid  0.270
set half_width  [expr {$site_grid * round(sqrt($box_area * 1.5) / 2.0 / $site_grid)}]
set half_height [expr {$row_grid * round(sqrt($box_area / 1.5) / 2.0 / $row_grid)}]
# The specification's outline goal is the box of the RTL freeze, 355.968 x
# 237.600 um (84,578 um2). The netlist after the enable change needs a box
# 0.864 um wider at exactly 50%, so the box is held at the goal's and the
# utilization rises to 50.07% (run P), inside the 49 to 51% limit.
set goal_half_width  177.984
set goal_half_height 118.800
set half_width  [expr {min($half_width, $goal_half_width)}]
set half_height [expr {min($half_height, $goal_half_height)}]
set die_width   [expr {2.0 * $half_width}]
set die_height  [expr {2.0 * $half_height}]
set outline_area [expr {3.0 * $half_width * $half_height}]
set utilization  [expr {($cell_area + $macro_area) / $outline_area}]

puts [format "outline: standard cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "outline: box %.3f x %.3f um, notch %.3f x %.3f um" \
    $die_width $die_height $half_width $half_height]
puts [format "outline: L area %.1f um2, utilization %.2f%%" $outline_area [expr {100.0 * $utilization}]]

# ----------------------------------------------------------------------------
# Die and rows
# ----------------------------------------------------------------------------
set outline [list \
    0 0 \
    $die_width 0 \
    $die_width $half_height \
    $half_width $half_height \
    $half_width $die_height \
    0 $die_height]

# The core stops ten sites and three rows short of the outline. With rows on
# the outline, the edge rails lost their vias (PDN-0195) and the cells on
# them their supply.
set core_margin_x 0.540
set core_margin_y 0.810
set core_outline [list \
    $core_margin_x $core_margin_y \
    [expr {$die_width - $core_margin_x}] $core_margin_y \
    [expr {$die_width - $core_margin_x}] [expr {$half_height - $core_margin_y}] \
    [expr {$half_width - $core_margin_x}] [expr {$half_height - $core_margin_y}] \
    [expr {$half_width - $core_margin_x}] [expr {$die_height - $core_margin_y}] \
    $core_margin_x [expr {$die_height - $core_margin_y}]]

initialize_floorplan \
    -die_area  $outline \
    -core_area $core_outline \
    -site      asap7sc7p5t

source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Bank field
# ----------------------------------------------------------------------------
# Sixteen banks stand in eight columns at the west end of the south arm, B at
# the south edge and A above it. Each pair of columns faces a shared channel,
# the even bank mirrored so that both pin edges open onto it.
#
# Every net between the west arm or the bank field and the east half of the
# south arm crosses the south arm under the notch's west edge. Over a bank
# M2 and M4 are blocked and M6 is the only horizontal layer, and with 12 um
# channels the last bank column reached 4.6 um past that edge, where run M's
# global route overflowed (405 overflows at x 177.8 to 181.8 um over the
# field). With 9 um channels the field ends 7.5 um short of the edge, so the
# whole height of the south arm there is open to every layer.
set channel_width [on_sites 9.0]

# The A macros' lowest pins sat on the B macros' top edge, where run Q left
# 16 M4 spacing markers, so the rows stand 0.48 um apart (ten M4 tracks).
set row_gap 0.48
set bank_master   [[ord::get_db] findMaster fakeram_256x64]
set bank_width    [on_sites [microns [$bank_master getWidth]]]
set bank_height   [microns [$bank_master getHeight]]
set pair_width    [expr {2.0 * $bank_width + $channel_width}]

set core_area        [$block getCoreArea]
set bank_field_west  [on_sites [microns [$core_area xMin]]]
set bank_field_south [expr {0.048 * ceil([microns [$core_area yMin]] / 0.048 - 1e-6)}]
set bank_field_east  [expr {$bank_field_west + 4.0 * $pair_width}]
set bank_field_top   [expr {$bank_field_south + 2.0 * $bank_height + $row_gap}]
set channels {}

foreach inst [$block getInsts] {
    if {![regexp {u_bank_([ab])([0-7])\W} [$inst getName] -> side bank]} {
        continue
    }
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
        continue
    }
    set pair [expr {$bank / 2}]
    set x [expr {$bank_field_west + $pair * $pair_width}]
    set orientation MY
    if {$bank % 2 == 1} {
        set x [expr {$x + $bank_width + $channel_width}]
        set orientation R0
    }
    set y [expr {$side eq "b" ? $bank_field_south : $bank_field_south + $bank_height + $row_gap}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

for {set pair 0} {$pair < 4} {incr pair} {
    set west [expr {$bank_field_west + $pair * $pair_width + $bank_width}]
    lappend channels [list $west $bank_field_south [expr {$west + $channel_width}] $bank_field_top]
}

# ----------------------------------------------------------------------------
# Directory and output buffers
# ----------------------------------------------------------------------------
# The directory pair faces its own channel in the middle of the west arm,
# beside the sequencer. The output buffers stand at the east end of the south
# arm with their pins towards the coefficient pins.
set directory_channel [on_sites 8.0]
set directory_master  [[ord::get_db] findMaster fakeram7_256x32]
set directory_width   [on_sites [microns [$directory_master getWidth]]]
set directory_height  [microns [$directory_master getHeight]]
set directory_west    [on_sites [expr {$half_width / 2.0 - $directory_width - $directory_channel / 2.0}]]
set directory_south   [on_tracks [expr {$half_height + ($half_height - $directory_height) / 2.0}]]

foreach inst [$block getInsts] {
    if {![regexp {u_dir([01])\W} [$inst getName] -> index]} {
        continue
    }
    if {[[$inst getMaster] getName] ne "fakeram7_256x32"} {
        continue
    }
    if {$index == 0} {
        place_macro -macro_name [$inst getName] \
            -location [list $directory_west $directory_south] -orientation MY
    } else {
        set x [expr {$directory_west + $directory_width + $directory_channel}]
        place_macro -macro_name [$inst getName] \
            -location [list $x $directory_south] -orientation R0
    }
}
lappend channels [list \
    [expr {$directory_west + $directory_width}] $directory_south \
    [expr {$directory_west + $directory_width + $directory_channel}] \
    [expr {$directory_south + $directory_height}]]

set output_strip  20.0
set output_gap    4.0
set output_master [[ord::get_db] findMaster fakeregfile_128x64]
set output_width  [microns [$output_master getWidth]]
set output_height [microns [$output_master getHeight]]
set output_west   [on_sites [expr {$die_width - $core_margin_x - $output_strip - $output_width}]]
set output_south  [on_tracks [expr {($half_height - 2.0 * $output_height - $output_gap) / 2.0}]]

foreach inst [$block getInsts] {
    if {![regexp {u_obuf([01])\W} [$inst getName] -> index]} {
        continue
    }
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
        continue
    }
    set y [on_tracks [expr {$output_south + $index * ($output_height + $output_gap)}]]
    place_macro -macro_name [$inst getName] -location [list $output_west $y] -orientation MY
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# The channels take soft blockages so that global placement leaves them to
# the read-data registers and hold buffers that legalization puts there.
foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
}

# The corridor between the bank field and the notch carries the crossbar and
# point buses, so it holds no cells at all.
set corridor_margin 10.0
set corridor_west  [expr {min($half_width, $bank_field_east) - $corridor_margin}]
set corridor_east  [expr {max($half_width, $bank_field_east) + $corridor_margin}]
set corridor_south $bank_field_top
set corridor_north $half_height
set corridor [list $corridor_west $corridor_south $corridor_east $corridor_north]
odb::dbBlockage_create $block \
    [expr {round($corridor_west * $dbu)}] [expr {round($corridor_south * $dbu)}] \
    [expr {round($corridor_east * $dbu)}] [expr {round($corridor_north * $dbu)}]
puts [format "corridor: %.3f %.3f %.3f %.3f" {*}$corridor]

# The router treats the die as its bounding box, and on run H it took 22
# wire segments of six nets into the notch at the inner corner. The notch
# is obstructed on every routing layer.
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] \
        [expr {round($half_width * $dbu)}] [expr {round($half_height * $dbu)}] \
        [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]
}

# Rows through the corridor are cut as well, because taps and endcaps do not
# respect placement blockages.
set cut_west [expr {round($corridor_west * $dbu)}]
set cut_east [expr {round($corridor_east * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= round($corridor_north * $dbu) || [$box yMax] <= round($corridor_south * $dbu)
        || [$box xMin] >= $cut_east || [$box xMax] <= $cut_west} {
        continue
    }
    set site       [$row getSite]
    set site_width [$site getWidth]
    set name       [$row getName]
    set orient     [$row getOrient]
    set row_west   [$box xMin]
    set row_east   [$box xMax]
    set row_south  [$box yMin]
    odb::dbRow_destroy $row

    set west_sites [expr {($cut_west - $row_west) / $site_width}]
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $site $row_west $row_south $orient HORIZONTAL $west_sites $site_width
    }
    set east_start [expr {$row_west + $site_width * (($cut_east - $row_west + $site_width - 1) / $site_width)}]
    set east_sites [expr {($row_east - $east_start) / $site_width}]
    if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $east_start $row_south $orient HORIZONTAL $east_sites $site_width
    }
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# Rows within the halo of a macro are cut, so no cell sits against its pins.
tapcell \
    -distance        25 \
    -tapcell_master  TAPCELL_ASAP7_75t_L \
    -endcap_master   TAPCELL_ASAP7_75t_L \
    -halo_width_x    2 \
    -halo_width_y    2

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Pins on an upright edge use M4 and pins on a level edge M5, each centred
# on a track and spread evenly over the usable length of the edge.
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [lsort -dictionary [get_ports $pattern]] {
            lappend names [get_full_name $port]
        }
    }
    return [lsort -dictionary -unique $names]
}

# The pin centre sits half a pin inside the outline, because the notch edges
# are not on the bounding box that -force_to_die_boundary would use. Pins
# reach 96 nm into the core, because the kit's minimum M4 and M5 length is
# 44 nm and a pin that no wire joins (an unread input) stands alone.
proc spread_pins {names layer edge from to fixed inward} {
    set count  [llength $names]
    set step   [expr {($to - $from) / ($count + 1)}]
    set pitch  0.048
    set offset 0.012
    set width  0.024
    set length 0.096
    set fixed  [expr {$fixed + 0.5 * $length * $inward}]
    if {$edge eq "upright"} {
        set size [list $length $width]
    } else {
        set size [list $width $length]
    }
    set index 1
    foreach name $names {
        set along [expr {$from + $index * $step}]
        set along [expr {$offset + $pitch * round(($along - $offset) / $pitch)}]
        if {$edge eq "upright"} {
            set location [list $fixed $along]
        } else {
            set location [list $along $fixed]
        }
        place_pin -pin_name $name -layer $layer -location $location \
            -pin_size $size -placed_status
        incr index
    }
}

set corner_clearance 5.0

# Clock and reset at the inner corner
spread_pins {core_rst_n} M4 upright $half_height [expr {$half_height + 2.0 * $corner_clearance}] $half_width -1
spread_pins {core_clk} M5 level $half_width [expr {$half_width + 2.0 * $corner_clearance}] $half_height -1

# Point stream on the two notch edges
set point_pins [port_names {pt_valid pt_ready pt_last pt_data[*]}]
set point_split [expr {[llength $point_pins] / 2}]
spread_pins [lrange $point_pins 0 [expr {$point_split - 1}]] M5 level \
    [expr {$half_width + 2.0 * $corner_clearance}] [expr {$die_width - $corner_clearance}] $half_height -1
spread_pins [lrange $point_pins $point_split end] M4 upright \
    [expr {$half_height + 2.0 * $corner_clearance}] [expr {$die_height - $corner_clearance}] $half_width -1

# Coefficient stream on the east edge of the south arm
spread_pins [port_names {cf_valid cf_ready cf_last cf_data[*]}] M4 upright \
    $corner_clearance [expr {$half_height - $corner_clearance}] $die_width -1

# Fabric and test ports on the west edge of the west arm
set west_pins [port_names {ahb_* fab_clk fab_rst_n scan_*}]
spread_pins $west_pins M4 upright \
    [expr {$half_height + $corner_clearance}] [expr {$die_height - $corner_clearance}] 0.0 1

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------
# Synthesis leaves one tie cell on many loads, up to 324 buffers of a
# quantizer row, and repair_design never buffers a constant net. In run M
# 931 of the 1,018 pins over the slew limit at sign-off were on such nets,
# so every load gets a tie cell of its own.
foreach tie_pin {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
    set tie_cell [lindex [get_lib_cells [file dirname $tie_pin]] 0]
    repair_tie_fanout -separation 0 [get_name [get_property $tie_cell library]]/$tie_pin
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
write_db $flow_build/2_floorplan.odb

set stats [open $flow_build/2_floorplan.txt w]
puts $stats [format "cell_area_um2       %.1f" $cell_area]
puts $stats [format "macro_area_um2      %.1f" $macro_area]
puts $stats [format "outline_area_um2    %.1f" $outline_area]
puts $stats [format "utilization_pct     %.2f" [expr {100.0 * $utilization}]]
puts $stats [format "die_width_um        %.3f" $die_width]
puts $stats [format "die_height_um       %.3f" $die_height]
puts $stats [format "corridor_um         %.3f %.3f %.3f %.3f" {*}$corridor]
close $stats
