# usage: openroad -exit scripts/rc_correlation.tcl
# RC_DB names a routed database (default build/flow/6_final.odb). RC_TABLE,
# when set, names a file to receive the fitted table, and RC_RUN then names
# the run whose routed block it is, for the table's header.

# Every routed net's extracted total R and C (ground plus coupling) is fitted
# by least squares against its routed length on each layer and its via count
# on each cut layer. Every net counts that way, not only the few that stay on
# one layer, and vias cannot bias the per-micron slopes.

set flow_corners {slow}
source flow/setup.tcl

set database build/flow/6_final.odb
if {[info exists ::env(RC_DB)] && $::env(RC_DB) ne ""} {
    set database $::env(RC_DB)
}
if {![file exists $database]} {
    error "rc_correlation: no database $database"
}
set rules [file join [file dirname [file dirname $tech_lef]] rcx_patterns.rules]
if {![file exists $rules]} {
    error "rc_correlation: no extraction rules $rules"
}
set checked_layers {M2 M3 M4 M5 M6 M7}
set tolerance 10.0
set minimum_share 1.0

read_db $database
source $tech_dir/rc.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu_per_micron [$tech getDbUnitsPerMicron]

# table as loaded, in ohm/um and fF/um
set scene [sta::cmd_scene]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        set name [$layer getName]
        set table_r($name) [expr {1e-6 * [est::layer_resistance $layer $scene]}]
        set table_c($name) [expr {1e9 * [est::layer_capacitance $layer $scene]}]
    }
}
set table_r(signal) [expr {1e-6 * [est::wire_signal_resistance $scene]}]
set table_c(signal) [expr {1e9 * [est::wire_signal_capacitance $scene]}]
set table_r(clock) [expr {1e-6 * [est::wire_clk_resistance $scene]}]
set table_c(clock) [expr {1e9 * [est::wire_clk_capacitance $scene]}]

# extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules

# routed length by layer and vias by cut layer
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]

proc wire_usage {wire} {
    global path_iterator path path_shape dbu_per_micron
    set usage {}
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
        set point [odb::dbWirePath_point_get $path]
        set x [$point getX]
        set y [$point getY]
        while {[$path_iterator getNextShape $path_shape]} {
            set point [odb::dbWirePathShape_point_get $path_shape]
            set next_x [$point getX]
            set next_y [$point getY]
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                dict incr usage [string map {M V} [[$via getBottomLayer] getName]]
            } else {
                set length [expr {(abs($next_x - $x) + abs($next_y - $y)) / double($dbu_per_micron)}]
                set layer [[odb::dbWirePathShape_layer_get $path_shape] getName]
                dict set usage $layer [expr {[dict exists $usage $layer] ? [dict get $usage $layer] + $length : $length}]
            }
            set x $next_x
            set y $next_y
        }
    }
    return $usage
}

# normal equations
set columns {}
set length {}
set samples {}
set nets 0
set clock_nets 0
set skipped 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set usage [wire_usage $wire]
    set resistance [$net getTotalResistance]
    set capacitance [expr {[$net getTotalCapacitance] + [$net getTotalCouplingCap]}]
    if {![llength $usage] || $capacitance <= 0.0} {
        incr skipped
        continue
    }
    incr nets
    set kind [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}]
    if {$kind eq "clock"} {
        incr clock_nets
    }
    dict for {column value} $usage {
        if {$column ni $columns} {
            lappend columns $column
        }
        if {[string match M* $column]} {
            dict set length $kind $column [expr {[dict exists $length $kind $column] ? [dict get $length $kind $column] + $value : $value}]
        }
        dict for {other other_value} $usage {
            set normal($column,$other) [expr {[info exists normal($column,$other)] ? $normal($column,$other) + $value * $other_value : $value * $other_value}]
        }
        set moment_r($column) [expr {[info exists moment_r($column)] ? $moment_r($column) + $value * $resistance : $value * $resistance}]
        set moment_c($column) [expr {[info exists moment_c($column)] ? $moment_c($column) + $value * $capacitance : $value * $capacitance}]
    }
    lappend samples [list $usage $resistance $capacitance]
}
if {$nets < 1000} {
    error "rc_correlation: only $nets routed nets with parasitics ($skipped skipped), is $database routed?"
}
set columns [lsort -dictionary $columns]

# Gaussian elimination with partial pivoting
proc solve {matrix vector} {
    set size [llength $vector]
    set scale 0.0
    for {set row 0} {$row < $size} {incr row} {
        set scale [expr {max($scale, abs([lindex $matrix $row $row]))}]
    }
    for {set row 0} {$row < $size} {incr row} {
        lset matrix $row [concat [lindex $matrix $row] [lindex $vector $row]]
    }
    for {set pivot 0} {$pivot < $size} {incr pivot} {
        set best $pivot
        for {set row [expr {$pivot + 1}]} {$row < $size} {incr row} {
            if {abs([lindex $matrix $row $pivot]) > abs([lindex $matrix $best $pivot])} {
                set best $row
            }
        }
        if {abs([lindex $matrix $best $pivot]) <= 1e-12 * $scale} {
            error "rc_correlation: the fit is singular at column $pivot"
        }
        set swap [lindex $matrix $pivot]
        lset matrix $pivot [lindex $matrix $best]
        lset matrix $best $swap
        for {set row 0} {$row < $size} {incr row} {
            if {$row == $pivot} {
                continue
            }
            set factor [expr {double([lindex $matrix $row $pivot]) / [lindex $matrix $pivot $pivot]}]
            set updated {}
            foreach value [lindex $matrix $row] reference [lindex $matrix $pivot] {
                lappend updated [expr {$value - $factor * $reference}]
            }
            lset matrix $row $updated
        }
    }
    set solution {}
    for {set row 0} {$row < $size} {incr row} {
        lappend solution [expr {double([lindex $matrix $row end]) / [lindex $matrix $row $row]}]
    }
    return $solution
}

set matrix {}
set vector_r {}
set vector_c {}
foreach column $columns {
    set row {}
    foreach other $columns {
        lappend row [expr {[info exists normal($column,$other)] ? $normal($column,$other) : 0.0}]
    }
    lappend matrix $row
    lappend vector_r $moment_r($column)
    lappend vector_c $moment_c($column)
}
foreach column $columns r [solve $matrix $vector_r] c [solve $matrix $vector_c] {
    set fit_r($column) $r
    set fit_c($column) $c
}

# residuals relative to the extracted totals
set residual_r 0.0
set residual_c 0.0
set total_r 0.0
set total_c 0.0
foreach sample $samples {
    lassign $sample usage resistance capacitance
    set estimate_r 0.0
    set estimate_c 0.0
    dict for {column value} $usage {
        set estimate_r [expr {$estimate_r + $fit_r($column) * $value}]
        set estimate_c [expr {$estimate_c + $fit_c($column) * $value}]
    }
    set residual_r [expr {$residual_r + ($resistance - $estimate_r) ** 2}]
    set residual_c [expr {$residual_c + ($capacitance - $estimate_c) ** 2}]
    set total_r [expr {$total_r + $resistance ** 2}]
    set total_c [expr {$total_c + $capacitance ** 2}]
}

# report
set all_length 0.0
foreach kind {signal clock} {
    if {[dict exists $length $kind]} {
        dict for {layer value} [dict get $length $kind] {
            set all_length [expr {$all_length + $value}]
            set layer_length($layer) [expr {[info exists layer_length($layer)] ? $layer_length($layer) + $value : $value}]
        }
    }
}

proc error_percent {table extracted} {
    return [expr {100.0 * ($table - $extracted) / $extracted}]
}

set failures {}
puts [format "rc_correlation: %s, %d nets (%d clock), %.0f um routed" $database $nets $clock_nets $all_length]
puts [format "fit residual: R %.1f%%, C %.1f%% of the extracted totals (rms)" \
    [expr {100.0 * sqrt($residual_r / $total_r)}] [expr {100.0 * sqrt($residual_c / $total_c)}]]
puts [format "%-7s %6s  %8s %8s %7s  %8s %8s %7s" layer share "table R" "RCX R" "error" "table C" "RCX C" "error"]
puts [format "%-7s %6s  %8s %8s %7s  %8s %8s %7s" "" "%" ohm/um ohm/um % fF/um fF/um %]
foreach layer $checked_layers {
    set share [expr {[info exists layer_length($layer)] ? 100.0 * $layer_length($layer) / $all_length : 0.0}]
    if {$share < $minimum_share} {
        puts [format "%-7s %6.1f  %8.2f %8s %7s  %8.4f %8s %7s  not judged" $layer $share \
            $table_r($layer) - - $table_c($layer) - -]
        continue
    }
    if {$fit_r($layer) <= 0.0 || $fit_c($layer) <= 0.0} {
        error "rc_correlation: fitted $layer R $fit_r($layer), C $fit_c($layer) is not positive"
    }
    set error_r [error_percent $table_r($layer) $fit_r($layer)]
    set error_c [error_percent $table_c($layer) $fit_c($layer)]
    set mark ""
    if {abs($error_r) > $tolerance || abs($error_c) > $tolerance} {
        set mark "  FAIL"
        lappend failures $layer
    }
    puts [format "%-7s %6.1f  %8.2f %8.2f %+7.1f  %8.4f %8.4f %+7.1f%s" $layer $share \
        $table_r($layer) $fit_r($layer) $error_r $table_c($layer) $fit_c($layer) $error_c $mark]
}

# The placement estimate has one value for every signal wire and one for
# every clock wire, so each is held to the fitted layers weighted by the
# length that those nets have on them.
foreach kind {signal clock} {
    set sum_r 0.0
    set sum_c 0.0
    set sum_length 0.0
    if {[dict exists $length $kind]} {
        dict for {layer value} [dict get $length $kind] {
            set sum_r [expr {$sum_r + $fit_r($layer) * $value}]
            set sum_c [expr {$sum_c + $fit_c($layer) * $value}]
            set sum_length [expr {$sum_length + $value}]
        }
    }
    if {$sum_length == 0.0} {
        error "rc_correlation: no routed $kind nets"
    }
    set average_r($kind) [expr {$sum_r / $sum_length}]
    set average_c($kind) [expr {$sum_c / $sum_length}]
    set error_r [error_percent $table_r($kind) $average_r($kind)]
    set error_c [error_percent $table_c($kind) $average_c($kind)]
    set mark ""
    if {abs($error_r) > $tolerance || abs($error_c) > $tolerance} {
        set mark "  FAIL"
        lappend failures $kind
    }
    puts [format "%-7s %6.1f  %8.2f %8.2f %+7.1f  %8.4f %8.4f %+7.1f%s" $kind [expr {100.0 * $sum_length / $all_length}] \
        $table_r($kind) $average_r($kind) $error_r $table_c($kind) $average_c($kind) $error_c $mark]
}

puts "vias, fitted ohm per cut:"
foreach column $columns {
    if {[string match V* $column]} {
        puts [format "  %-4s %7.2f" $column $fit_r($column)]
    }
}

# fitted table
# Layers with too little wire to fit keep their table values. The file is
# written in the table's own units, kohm/um and fF/um.
if {[info exists ::env(RC_TABLE)] && $::env(RC_TABLE) ne ""} {
    if {![info exists ::env(RC_RUN)] || $::env(RC_RUN) eq ""} {
        error "rc_correlation: RC_TABLE needs RC_RUN, the name of the run whose block is fitted"
    }
    set channel [open $::env(RC_TABLE) w]
    puts $channel "# Generated by scripts/rc_correlation.tcl with RC_TABLE set; do not edit."
    puts $channel "# Fitted to OpenRCX on [file tail $database] of run $::env(RC_RUN)"
    puts $channel "# ($nets nets, [format %.0f $all_length] um). Layers with less than"
    puts $channel "# $minimum_share% of the wire are left out and keep the platform's values."
    foreach layer $checked_layers {
        set share [expr {[info exists layer_length($layer)] ? 100.0 * $layer_length($layer) / $all_length : 0.0}]
        if {$share < $minimum_share} {
            continue
        }
        puts $channel [format "set_layer_rc -layer %s -resistance %.4E -capacitance %.4E" $layer \
            [expr {1e-3 * $fit_r($layer)}] $fit_c($layer)]
    }
    foreach kind {signal clock} {
        puts $channel [format "set_wire_rc -%s -resistance %.4E -capacitance %.4E" $kind \
            [expr {1e-3 * $average_r($kind)}] $average_c($kind)]
    }
    close $channel
    puts "wrote $::env(RC_TABLE)"
}

if {[llength $failures]} {
    puts "rc_correlation: FAIL, more than $tolerance% off on [join $failures {, }]"
    exit 1
}
puts "rc_correlation: PASS, every judged layer within $tolerance%"
