source flow/setup.tcl
source flow/names.tcl

read_physical_views
read_verilog $flow_dir/1_synth.v
link_design dorab_lsd
finish_loading constraints/dorab_lsd.func.sdc

set db [ord::get_db]
set block [ord::get_db_block]

# area after the scan swap
array set scan_twin $scan_pairs
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[info exists scan_twin([$master getName])]} {
        set master [$db findMaster $scan_twin([$master getName])]
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# outline
# The die is 1.6 wide to 1 high, and its width is a whole number of M7 band
# periods so that exactly one third of the M7 tracks is reserved. The core's
# north edge sits on a multiple of 48 nm, because place_macro puts the RAM
# pins on M4 tracks, so only core heights of 8k + 4 rows keep the macros
# flush with it. Those steps are coarse, so the utilization is then set by
# the core's east margin, in whole sites. The west margin stays fixed,
# because the macro row and the M5 straps both count from the core's west
# edge and their spacing must not move with the outline. Of the nearby
# outlines, the one whose utilization and aspect lie furthest inside their
# tolerances (one point, 0.02) is taken.
set utilization 54.0
set aspect 1.6
set margin 1.08
set widest_margin 5.0
set site_width 0.054
set row_height 0.27
set band_period [expr {$m7_band_period * $m7_pitch}]
set used_area [expr {$cell_area + $macro_area}]
set width_estimate [expr {sqrt(100.0 * $used_area / $utilization * $aspect)}]
set best {}
for {set periods [expr {int($width_estimate / $band_period) - 1}]} {$periods <= int($width_estimate / $band_period) + 2} {incr periods} {
    set die_width [expr {$periods * $band_period}]
    set rows_estimate [expr {int(($die_width / $aspect - 2 * $margin) / $row_height)}]
    for {set rows [expr {$rows_estimate - 16}]} {$rows <= $rows_estimate + 16} {incr rows} {
        if {$rows % 8 != 4} {
            continue
        }
        set die_height [expr {$rows * $row_height + 2 * $margin}]
        set core_height [expr {$rows * $row_height}]
        set sites [expr {round(100.0 * $used_area / $utilization / $core_height / $site_width)}]
        set sites [expr {min($sites, int(($die_width - 2 * $margin) / $site_width))}]
        set sites [expr {max($sites, int(($die_width - $margin - $widest_margin) / $site_width) + 1)}]
        set core_width [expr {$sites * $site_width}]
        set utilization_error [expr {abs(100.0 * $used_area / ($core_width * $core_height) - $utilization) / 1.0}]
        set aspect_error [expr {abs($die_width / $die_height - $aspect) / 0.02}]
        set score [expr {max($utilization_error, $aspect_error)}]
        if {$best eq "" || $score < [lindex $best 0]} {
            set best [list $score $die_width $die_height $core_width]
        }
    }
}
lassign $best - die_width die_height core_width
set core [list $margin $margin [expr {$margin + $core_width}] [expr {$die_height - $margin}]]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area $core
source $tech_dir/tracks.tcl
limit_routing_layers

lassign [lmap value $core {dbu $value}] core_x0 core_y0 core_x1 core_y1
set die_x1 [dbu $die_width]
set die_y1 [dbu $die_height]

# M7 reservation
# Each band covers the full width of its 16 tracks' wires, so a block wire on
# the next track keeps exactly the minimum spacing to the bus beside it.
set m7 [[ord::get_db_tech] findLayer M7]
set track_pitch [dbu $m7_pitch]
set half_width [expr {[dbu $m7_width] / 2}]
set bands 0
for {set first $m7_band_first} {1} {incr first $m7_band_period} {
    set x0 [expr {[dbu $m7_offset] + $first * $track_pitch - $half_width}]
    set x1 [expr {[dbu $m7_offset] + ($first + $m7_band_tracks - 1) * $track_pitch + $half_width}]
    if {$x0 >= $die_x1} {
        break
    }
    odb::dbObstruction_create $block $m7 $x0 0 [expr {min($x1, $die_x1)}] $die_y1
    incr bands
}

# macros
# Find each line-buffer RAM by master and instance name. Every depth pair
# faces its pins (left edge, M4) across a channel, the western macro mirrored,
# and the pairs stand back to back along the north edge in pipeline order.
set macro_order {
    luma_ram0 MY luma_ram1 R0 smooth_ram0 MY smooth_ram1 R0
    mag_ram0 MY mag_ram1 R0 mag_ram2 MY mag_ram3 R0 label_ram MY
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {![regexp $macro_role_pattern [$inst getName] -> role]} {
        error "macro [$inst getName] matches no line-buffer role"
    }
    if {[info exists macro($role)]} {
        error "macros [$inst getName] and [$macro($role) getName] both match $role"
    }
    set macro($role) $inst
}
foreach {role orientation} $macro_order {
    if {![info exists macro($role)]} {
        error "no macro found for $role"
    }
}
if {[array size macro] != [llength $macro_order] / 2} {
    error "expected [expr {[llength $macro_order] / 2}] macros, found [array size macro]"
}

set channel [dbu 15.0]
set row_width 0
set previous R0
foreach {role orientation} $macro_order {
    if {$previous eq "MY" && $orientation eq "R0"} {
        incr row_width $channel
    }
    incr row_width [[$macro($role) getMaster] getWidth]
    set previous $orientation
}
if {$core_x0 + $row_width > $core_x1} {
    error "macro row needs [microns $row_width] um, the core is [microns [expr {$core_x1 - $core_x0}]] um wide"
}

set x $core_x0
set previous R0
foreach {role orientation} $macro_order {
    set inst $macro($role)
    set master [$inst getMaster]
    if {$previous eq "MY" && $orientation eq "R0"} {
        incr x $channel
    }
    set y [expr {$core_y1 - [$master getHeight]}]
    place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] -orientation $orientation
    $inst setPlacementStatus LOCKED
    incr x [$master getWidth]
    set previous $orientation
}

# keep-outs and taps
# Rows within the halo of a macro are cut and pieces under 5 um dropped.
# Every row left, the 12.8 um rows in the channels too, gets a tap at each
# end and every 25 um, inside the kit's 30 um.
set halo [dbu 1.08]
foreach {role orientation} $macro_order {
    odb::dbBox_create $macro($role) $halo $halo $halo $halo
}
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x [microns $halo] -halo_width_y [microns $halo] -row_min_width 5

# pins
set west_ports [get_ports {clk rst_n ring_clk ring_rst_n s_axis_pix_* ring_in_* ring_out_*}]
set east_ports [get_ports {m_axis_seg_*}]
set south_ports [get_ports {scan_en scan_in[*] scan_out[*]}]
set grouped {}
foreach port [concat $west_ports $east_ports $south_ports] {
    lappend grouped [get_full_name $port]
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[llength [lsearch -all -exact $grouped $name]] != 1} {
        error "port $name must be in exactly one pin group"
    }
}
set band_top [expr {$core_y1 - [[$macro(luma_ram0) getMaster] getHeight] - $halo}]
set_io_pin_constraint -pin_names [lmap port $west_ports {get_full_name $port}] \
    -region left:[microns $core_y0]-[microns $band_top]
set_io_pin_constraint -pin_names [lmap port $east_ports {get_full_name $port}] -region right:*
set_io_pin_constraint -pin_names [lmap port $south_ports {get_full_name $port}] -region bottom:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 0.384

write_db $flow_dir/2_floorplan.odb

# report
set core_area [expr {[microns [expr {$core_x1 - $core_x0}]] * [microns [expr {$core_y1 - $core_y0}]]}]
set report [open $report_dir/2_floorplan.rpt w]
puts $report [format "die %.3f x %.3f um (aspect %.3f)" $die_width $die_height [expr {$die_width / $die_height}]]
puts $report [format "core %.3f x %.3f um, %.1f um2" [microns [expr {$core_x1 - $core_x0}]] [microns [expr {$core_y1 - $core_y0}]] $core_area]
puts $report [format "cells after scan swap %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts $report [format "utilization %.2f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report "M7 bands $bands of $m7_band_tracks tracks every $m7_band_period"
foreach {role orientation} $macro_order {
    set inst $macro($role)
    set box [$inst getBBox]
    puts $report [format "%-12s %-28s %-3s %.3f %.3f" $role [$inst getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}
close $report
puts [exec cat $report_dir/2_floorplan.rpt]
