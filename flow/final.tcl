set flow_corners {slow fast typical}
source flow/setup.tcl

read_db $flow_dir/6_eco.odb
set ::clock_tree_built 1
finish_loading constraints/dorab_lsd.func.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set platform_dir [file dirname [file dirname $tech_lef]]

# fill
# The placer fills a gap only with cells of its neighbours' implant, so each
# fill cell of the list is taken in every threshold flavour that the block
# uses.
set db [ord::get_db]
set flavours {}
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavour]} {
        dict set flavours $flavour 1
    }
}
set fill_masters {}
foreach cell $fill_cells {
    foreach flavour [dict keys $flavours] {
        set name [regsub {_ASAP7_75t_[A-Z]+$} $cell "_ASAP7_75t_$flavour"]
        if {[$db findMaster $name] ne "NULL" && $name ni $fill_masters} {
            lappend fill_masters $name
        }
    }
}
filler_placement $fill_masters
check_placement -verbose
global_connect

# Every row must be covered from end to end, so that wells and implants run
# unbroken for the layout checks.
set row_width {}
foreach row [$block getRows] {
    dict incr row_width [lindex [$row getOrigin] 1] [[$row getBBox] dx]
}
set used {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        dict incr used [lindex [$inst getLocation] 1] [$master getWidth]
    }
}
set open_rows 0
dict for {y width} $row_width {
    if {![dict exists $used $y] || [dict get $used $y] < $width} {
        incr open_rows
    }
}
if {$open_rows} {
    error "$open_rows rows are not filled from end to end"
}

# The router's own checker runs over the filled block, because decap cells
# carry M1 shapes that the router did not see. Its markers are reported but
# do not stop the stage, because a bare run also marks false violations at
# the edges of its tiles. The sign-off routing check judges the block.
drt::check_drc -output_file $report_dir/6_final_drc.rpt
set markers 0
set channel [open $report_dir/6_final_drc.rpt r]
foreach line [split [read $channel] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
        incr markers
    }
}
close $channel
puts "router markers after fill: $markers, see $report_dir/6_final_drc.rpt"

write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
write_verilog -remove_cells [concat $fill_masters [list $tap_cell]] $flow_dir/6_final.v

# extraction
# The kit has one set of extraction rules, so the same parasitics are read
# into every corner, each on its own.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/6_final.spef
foreach corner $flow_corners {
    read_spef -corner $corner $flow_dir/6_final.spef
}
# The port budgets' helper measures the registers' mean clock arrival when
# the SDC is read, so the SDC is read again on the extracted parasitics, as
# the sign-off reads it (see flow/eco.tcl).
read_sdc constraints/dorab_lsd.func.sdc
set_propagated_clock [all_clocks]

# timing
proc slack {corner side} {
    return [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $side]}]
}

proc negative_total {corner side} {
    return [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]}]
}

set report [open $report_dir/6_final.rpt w]
puts $report "router markers after fill $markers"
foreach corner $flow_corners {
    puts $report [format "%-8s setup WNS %7.1f ps TNS %9.1f ps, hold WNS %7.1f ps TNS %9.1f ps" $corner \
        [slack $corner max] [negative_total $corner max] [slack $corner min] [negative_total $corner min]]
}

# clock pins at the typical corner
set typical [sta::find_scene typical]
set slowest 0.0
set slowest_pin ""
foreach pin [sta::all_registers -clock_pins] {
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set slew [$vertex slew_scenes_string $edge [list $typical] max false 3]
            if {$slew > $slowest} {
                set slowest $slew
                set slowest_pin [get_full_name $pin]
            }
        }
    }
}
puts $report [format "clock pin slew at typical at most %.1f ps (%s)" $slowest $slowest_pin]

set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts $report [format "cells %d, cell area %.1f um2 without fill and taps" $cells $cell_area]
close $report

foreach corner $flow_corners {
    report_checks -path_delay max -corner $corner -fields {slew cap fanout} -digits 1 >> $report_dir/6_final.rpt
    report_checks -path_delay min -corner $corner -fields {slew cap fanout} -digits 1 >> $report_dir/6_final.rpt
}
report_design_area >> $report_dir/6_final.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/6_final.rpt
puts [exec head -n 8 $report_dir/6_final.rpt]

# stream
# The platform's layer map puts pins on datatype 251, and every kit cell
# stays an instance. The SRAMs have no layout, so their cells stay empty.
# The LEF paths in the technology file are written as absolute paths,
# because KLayout counts relative ones from the DEF's folder.
set lyt [open $platform_dir/KLayout/asap7.lyt r]
set technology [read $lyt]
close $lyt
set lefs ""
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    append lefs "<lef-files>[file normalize $lef]</lef-files>"
}
regsub {<lef-files>.*?</lef-files>} $technology $lefs technology
set lyt [open $flow_dir/6_final.lyt w]
puts -nonewline $lyt $technology
close $lyt

set gds_files {}
foreach lef $cell_lefs {
    lappend gds_files $platform_dir/gds/[string map {_1x_ _ .lef .gds} [file tail $lef]]
}
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=[$block getName] -rd in_def=$flow_dir/6_final.def \
    -rd in_files=[join $gds_files " "] -rd seal_file= -rd layer_map= \
    -rd out_file=$flow_dir/6_final.gds -rd tech_file=$flow_dir/6_final.lyt \
    -r [file dirname [file dirname $platform_dir]]/util/def2stream.py >& $flow_dir/6_final_gds.log

# The stream must hold every instance and the routing's vias. A technology
# file that misses its LEFs drops the vias with no more than a warning.
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set counts [exec $python -c {
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell(sys.argv[2])
instances = sum(instance.size() for instance in top.each_inst() if "_ASAP7_75t_" in instance.cell.name or instance.cell.name.startswith("fakeram"))
cuts = 0
for number in (25, 35, 45, 55, 65):
    index = layout.find_layer(number, 0)
    if index is not None:
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            cuts += 1
            iterator.next()
print(instances, cuts)
} $flow_dir/6_final.gds [$block getName]]
lassign $counts gds_instances gds_cuts
set instances [llength [$block getInsts]]
puts "GDS: $gds_instances of $instances instances, $gds_cuts cuts on V2 to V6"
if {$gds_instances != $instances || $gds_cuts == 0} {
    error "the GDS holds $gds_instances of $instances instances and $gds_cuts cuts on V2 to V6"
}
