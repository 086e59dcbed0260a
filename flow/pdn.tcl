source flow/setup.tcl

read_db $flow_dir/2_floorplan.odb
finish_loading constraints/dorab_lsd.func.sdc
limit_routing_layers

set block [ord::get_db_block]
set core [$block getCoreArea]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M5 straps
# The M5 pairs sit in the middle of the free M7 tracks, every second band
# period, because the stacked vias from M5 up to M8 land on M7 exactly above
# them. That keeps every M7 shape of the grid outside the reserved bands.
set band_period [expr {$m7_band_period * $m7_pitch}]
set band_x0 [expr {$m7_offset + $m7_band_first * $m7_pitch - $m7_width / 2.0}]
set band_x1 [expr {$m7_offset + ($m7_band_first + $m7_band_tracks - 1) * $m7_pitch + $m7_width / 2.0}]
set free_middle [expr {$band_x1 + ($band_period - ($band_x1 - $band_x0)) / 2.0}]
set m5_width 0.120
set m5_spacing 0.072
set m5_pitch [expr {2 * $band_period}]
set m5_first [expr {$free_middle - $m5_width - $m5_spacing / 2.0}]
while {$m5_first < [microns [$core xMin]] + 1.0} {
    set m5_first [expr {$m5_first + $m5_pitch}]
}
set m5_offset [expr {$m5_first - [microns [$core xMin]]}]

# The M8 pairs run midway between M6 pairs. pdngen will not stack a via
# through an M6 strap of its own net, so each stack gets its own M6 pad.
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513

define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M8 -width $m6_width -spacing $m6_spacing -pitch [expr {2 * $m6_pitch}] -offset [expr {$m6_offset + $m6_pitch / 2}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch [expr {8 * $band_period}] -offset [expr {$m5_offset + 4 * $band_period}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's deck wants wider cut spacing on V6 and V8 than pdngen's
# default arrays give.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM supply pins
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE -halo {1.08 1.08 1.08 1.08} -grid_over_boundary
add_pdn_connect -grid sram -layers {M4 M5}

file delete $report_dir/3_pdn_failed_vias.rpt
pdngen -failed_via_report $report_dir/3_pdn_failed_vias.rpt
global_connect
if {[file exists $report_dir/3_pdn_failed_vias.rpt] && [file size $report_dir/3_pdn_failed_vias.rpt]} {
    error "pdngen left vias out, see $report_dir/3_pdn_failed_vias.rpt"
}

write_db $flow_dir/3_pdn.odb

set report [open $report_dir/3_pdn.rpt w]
puts $report [format "M5 pairs every %.3f um from x = %.3f um" $m5_pitch $m5_first]
foreach net {VDD VSS} {
    set swires [[$block findNet $net] getSWires]
    set count 0
    foreach swire $swires {
        incr count [llength [$swire getWires]]
    }
    puts $report "$net special shapes $count"
}
close $report
puts [exec cat $report_dir/3_pdn.rpt]
