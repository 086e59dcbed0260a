set flow_dir build/flow
if {[info exists ::env(CHECK_FLOW_DIR)] && $::env(CHECK_FLOW_DIR) ne ""} {
    set flow_dir $::env(CHECK_FLOW_DIR)
}
set tech_dir [file join [file dirname $flow_dir] tech]
set view_dir [file join $flow_dir views]
set work_dir [file join $flow_dir check_views]
if {[info exists ::env(CHECK_WORK_DIR)] && $::env(CHECK_WORK_DIR) ne ""} {
    set work_dir $::env(CHECK_WORK_DIR)
}
set design dorab_lsd
set corners {slow typical fast}
set script [file normalize [info script]]

proc read_text {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        error "$path is missing or empty"
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

proc picoseconds {seconds} {
    return [format %.3f [expr {$seconds * 1e12}]]
}

proc femtofarads {farads} {
    return [format %.4f [expr {$farads * 1e15}]]
}

# one session
# Each session writes its findings to a file of its own, closed by a line
# "end". The main session reads nothing else from it.
if {[info exists ::env(CHECK_SESSION)]} {
    lassign $::env(CHECK_SESSION) session corner
    source $tech_dir/files.tcl
    suppress_message STA 1212
    set out [open $work_dir/${session}_$corner.txt w]

    proc keep {key value} {
        global arcs
        if {![dict exists $arcs $key] || $value > [dict get $arcs $key]} {
            dict set arcs $key $value
        }
    }

    proc keep_least {key value} {
        global arcs
        if {![dict exists $arcs $key] || $value < [dict get $arcs $key]} {
            dict set arcs $key $value
        }
    }
    set arcs {}

    if {$session eq "block"} {
        read_db $flow_dir/6_final.odb
        foreach lib [concat $libs($corner) $macro_libs] {
            read_liberty $lib
        }
        read_spef $flow_dir/6_final.spef

        # model conditions
        # The model is written without a driving cell, so the block is timed
        # without one too. write_timing_model sets the derates, port delays
        # and loads aside. The derates are removed here and the port delays
        # taken out of every path below. The loads stay, and the model is
        # read at the same loads.
        set kept {}
        foreach line [split [read_text $view_dir/$design.func.sdc] "\n"] {
            if {![regexp {^\s*set_driving_cell\s} $line]} {
                lappend kept $line
            }
        }
        write_text $work_dir/block_$corner.sdc [join $kept "\n"]
        set ::clock_tree_built 1
        read_sdc $work_dir/block_$corner.sdc
        set_propagated_clock [all_clocks]
        unset_timing_derate

        set block [ord::get_db_block]
        puts $out "dbu [$block getDbUnitsPerMicron]"
        set die [$block getDieArea]
        puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[[$box getTechLayer] getName] eq "M7"} {
                puts $out "band [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
        set port_names {}
        foreach bterm [$block getBTerms] {
            set type [string tolower [$bterm getSigType]]
            puts $out "port [$bterm getName] [string tolower [$bterm getIoType]] $type"
            if {$type ni {power ground}} {
                dict set port_names [$bterm getName] 1
                set port [get_ports [$bterm getName]]
                set net [get_nets [[$bterm getNet] getName]]
                set load [expr {[$net capacitance [sta::cmd_scene] max] - [sta::port_ext_pin_cap $port max]}]
                puts $out "capacitance [$bterm getName] [femtofarads $load]"
            }
        }
        set clock_ports {}
        foreach clock [all_clocks] {
            foreach source [$clock sources] {
                dict set clock_ports [get_name $clock] [get_full_name $source]
            }
        }

        # port arcs
        # Setup and hold are taken as write_timing_model takes them: data
        # delay from the pin, less the capture clock's latency, plus the
        # register's own check, the largest over all endpoints.
        foreach name [dict keys $port_names] {
            set port [get_ports $name]
            if {[get_full_name $port] in [dict values $clock_ports]} {
                continue
            }
            if {[get_property $port direction] eq "input"} {
                foreach rf {rise fall} {
                    foreach path_end [find_timing_paths -${rf}_from $port -path_delay min_max \
                            -group_path_count 1000000 -endpoint_path_count 8] {
                        if {[$path_end is_unconstrained]} {
                            continue
                        }
                        set start [[$path_end path] start_path]
                        if {[get_full_name [$start pin]] ne $name} {
                            error "path from $name starts at [get_full_name [$start pin]]"
                        }
                        set delay [expr {[$path_end data_arrival_time] - [$start arrival]}]
                        set end_rf [expr {[$path_end end_transition] eq "^" ? "rise" : "fall"}]
                        if {[$path_end is_output_delay]} {
                            if {[$path_end min_max] eq "max"} {
                                keep "combinational $name [get_full_name [$path_end pin]] $rf $end_rf" [picoseconds $delay]
                            }
                            continue
                        }
                        set clock_edge [$path_end target_clk_edge]
                        if {$clock_edge eq "NULL"} {
                            continue
                        }
                        set clock_port [dict get $clock_ports [get_name [$clock_edge clock]]]
                        set clock_rf [expr {[$clock_edge transition] eq "^" ? "rise" : "fall"}]
                        set latency [$path_end target_clk_delay]
                        set check [$path_end margin]
                        if {[$path_end min_max] eq "max"} {
                            keep "setup $name $clock_port $clock_rf $rf" [picoseconds [expr {$delay - $latency + $check}]]
                        } else {
                            keep "hold $name $clock_port $clock_rf $rf" [picoseconds [expr {$latency - $delay + $check}]]
                        }
                    }
                }
            } else {
                foreach rf {rise fall} {
                    foreach path_end [find_timing_paths -${rf}_to $port -path_delay min_max \
                            -group_path_count 1000000 -endpoint_path_count 8] {
                        if {[$path_end is_unconstrained]} {
                            continue
                        }
                        set start [get_full_name [[[$path_end path] start_path] pin]]
                        if {[dict exists $port_names $start]} {
                            continue
                        }
                        # The launching edge is read from the path's tag, because the
                        # Tcl interface gives it nowhere else.
                        set tag [[$path_end path] tag]
                        if {![regexp {^\S+ \S+ [\^v](?:min|max) (\S+) ([\^v]) } $tag -> clock mark]} {
                            error "no launching clock in the path tag '$tag'"
                        }
                        set clock_rf [expr {$mark eq "^" ? "rise" : "fall"}]
                        set launch [[sta::find_clock $clock] time $clock_rf]
                        set delay [picoseconds [expr {[$path_end data_arrival_time] - $launch}]]
                        set key "$name [dict get $clock_ports $clock] $clock_rf $rf"
                        if {[$path_end min_max] eq "max"} {
                            keep "clock_to_output $key" $delay
                        } else {
                            keep_least "shortest_to_output $key" $delay
                        }
                    }
                }
            }
        }
        dict for {key value} $arcs {
            puts $out "arc $key $value"
        }
    } else {
        read_lef $tech_lef
        foreach lef [concat $cell_lefs $macro_lefs] {
            read_lef $lef
        }
        read_lef $view_dir/$design.lef
        read_liberty $view_dir/${design}_$corner.lib

        # abstract
        set master [[ord::get_db] findMaster $design]
        if {$master eq "NULL"} {
            error "$view_dir/$design.lef holds no macro $design"
        }
        puts $out "dbu [[ord::get_db_tech] getDbUnitsPerMicron]"
        puts $out "size [$master getWidth] [$master getHeight]"
        set signals {}
        foreach mterm [$master getMTerms] {
            set name [$mterm getName]
            set type [string tolower [$mterm getSigType]]
            puts $out "lef_pin $name [string tolower [$mterm getIoType]] $type"
            if {$type ni {power ground}} {
                lappend signals $name
            }
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box isVia]} {
                        puts $out "lef_via $name"
                        continue
                    }
                    puts $out "lef_shape $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
                }
            }
        }
        foreach box [$master getObstructions] {
            if {[$box isVia]} {
                puts $out "lef_via OBS"
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer eq "M7"} {
                puts $out "lef_shape OBS M7 [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            } else {
                puts $out "lef_shape OBS $layer"
            }
        }

        # liberty
        set cells [get_lib_cells -quiet */$design]
        if {[llength $cells] != 1} {
            error "[llength $cells] cells $design in the libraries read"
        }
        set ports [[lindex $cells 0] liberty_port_iterator]
        while {[$ports has_next]} {
            set port [$ports next]
            set members [list $port]
            if {[$port is_bus]} {
                set members {}
                set bits [$port member_iterator]
                while {[$bits has_next]} {
                    lappend members [$bits next]
                }
                $bits finish
            }
            foreach member $members {
                set type [expr {[$member is_pwr_gnd] ? "supply" : "signal"}]
                puts $out "lib_pin [$member name] [get_property $member direction] $type"
                if {$type eq "signal"} {
                    puts $out "capacitance [$member name] [femtofarads [$member capacitance [sta::cmd_scene] max]]"
                }
            }
        }
        $ports finish

        # wrapper
        # One instance of the model, every signal pin on a top port of the
        # same name, with the loads of the functional constraints.
        set buses {}
        foreach name $signals {
            if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
                dict lappend buses $base $index
            } else {
                dict set buses $name {}
            }
        }
        set declarations {}
        set connections {}
        dict for {base indices} $buses {
            set first $base
            set range ""
            if {[llength $indices]} {
                set first "$base\[[lindex $indices 0]\]"
                set range " \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\]"
            }
            set direction [string tolower [[$master findMTerm $first] getIoType]]
            lappend declarations "  $direction$range $base;"
            lappend connections "    .$base\($base\)"
        }
        set wrapper $work_dir/wrapper_$corner.v
        write_text $wrapper "module ${design}_wrapper ([join [dict keys $buses] {, }]);\n[join $declarations \n]\n  $design u_block (\n[join $connections ,\n]\n  );\nendmodule\n"
        read_verilog $wrapper
        link_design ${design}_wrapper
        set loads {}
        foreach line [split [read_text $view_dir/$design.func.sdc] "\n"] {
            if {[regexp {^\s*set_load\s} $line]} {
                lappend loads $line
            }
        }
        write_text $work_dir/loads_$corner.sdc [join $loads "\n"]
        read_sdc $work_dir/loads_$corner.sdc

        # model arcs
        foreach name $signals {
            foreach edge [get_timing_edges -to [get_pins u_block/$name]] {
                set role [$edge role]
                if {$role eq "wire"} {
                    continue
                }
                set from [string range [get_full_name [$edge from_pin]] [string length u_block/] end]
                foreach arc [$edge timing_arcs] {
                    set from_rf [$arc from_edge_name]
                    set to_rf [$arc to_edge_name]
                    set value [picoseconds [tcl::mathfunc::max {*}[$edge arc_delays $arc]]]
                    switch -- $role {
                        setup {keep "setup $name $from $from_rf $to_rf" $value}
                        hold {keep "hold $name $from $from_rf $to_rf" $value}
                        "Reg Clk to Q" {keep "clock_to_output $name $from $from_rf $to_rf" $value}
                        combinational {keep "combinational $from $name $from_rf $to_rf" $value}
                        default {puts $out "lib_arc_role $name $from [string map {{ } _} $role]"}
                    }
                }
            }
        }
        dict for {key value} $arcs {
            puts $out "arc $key $value"
        }
    }
    puts $out end
    close $out
    exit
}

set failures 0
set report {}
proc out {line} {
    global report
    puts $line
    lappend report $line
}

proc fail {message} {
    global failures
    out "FAIL $message"
    incr failures
}

proc pass {message} {
    out "ok   $message"
}

proc finish {} {
    global failures report work_dir
    if {$failures} {
        out "check_views: FAIL ($failures)"
    } else {
        out "check_views: PASS"
    }
    if {[file isdirectory $work_dir]} {
        write_text $work_dir/check_views.rpt "[join $report \n]\n"
    }
    exit [expr {$failures ? 1 : 0}]
}

# findings of one session
proc read_findings {path} {
    set found [dict create complete 0 ports {} arcs {} capacitances {} bands {} lef_pins {} shapes {} lib_pins {}]
    if {![file isfile $path] || [file size $path] == 0} {
        fail "$path was not written"
        return $found
    }
    set integer {(-?\d+)}
    set number {(-?\d+(?:\.\d+)?)}
    set line_number 0
    foreach line [split [read_text $path] "\n"] {
        incr line_number
        if {[dict get $found complete]} {
            if {$line ne ""} {
                fail "$path line $line_number follows the end line"
            }
            continue
        }
        if {[regexp "^dbu $integer\$" $line -> dbu]} {
            dict set found dbu $dbu
        } elseif {[regexp "^die $integer $integer $integer $integer\$" $line -> x0 y0 x1 y1]} {
            dict set found die [list $x0 $y0 $x1 $y1]
        } elseif {[regexp "^size $integer $integer\$" $line -> width height]} {
            dict set found size [list $width $height]
        } elseif {[regexp "^band $integer $integer $integer $integer\$" $line -> x0 y0 x1 y1]} {
            dict lappend found bands [list $x0 $y0 $x1 $y1]
        } elseif {[regexp {^(port|lef_pin|lib_pin) (\S+) (\S+) (\S+)$} $line -> kind name direction type]} {
            set group [dict get {port ports lef_pin lef_pins lib_pin lib_pins} $kind]
            dict set found $group $name [list $direction $type]
        } elseif {[regexp "^lef_shape (\\S+) (\\S+)(?: $integer $integer $integer $integer)?\$" $line -> name layer x0 y0 x1 y1]} {
            dict lappend found shapes [list $name $layer $x0 $y0 $x1 $y1]
        } elseif {[regexp "^arc (setup|hold|clock_to_output|shortest_to_output|combinational) (\\S+) (\\S+) (rise|fall) (rise|fall) $number\$" \
                $line -> type name other from_rf to_rf value]} {
            dict set found arcs [list $type $name $other $from_rf $to_rf] $value
        } elseif {[regexp "^capacitance (\\S+) $number\$" $line -> name value]} {
            dict set found capacitances $name $value
        } elseif {[regexp {^lef_via (\S+)$} $line -> name]} {
            fail "$path: $name has a via in the abstract, which this check does not read"
        } elseif {[regexp {^lib_arc_role (\S+) (\S+) (\S+)$} $line -> name from role]} {
            fail "$path: arc $from to $name of kind $role, which the block is not timed for"
        } elseif {$line eq "end"} {
            dict set found complete 1
        } else {
            fail "$path line $line_number is not understood: $line"
        }
    }
    if {![dict get $found complete]} {
        fail "$path has no end line, the session stopped early"
    }
    return $found
}

# model against the block
# The arcs are held to 2 ps. The model reads the load on a port's driver
# from lumped tables, where the block's own timing sees the extracted wire
# of the port net. Port nets are short, so the two agree within a
# picosecond, while a wrong corner, a derate, a driving cell or a load
# counted twice moves an arc by 5 ps or more. Pin capacitances are the port
# net's own in both and agree to the model's four decimals, so 0.1 fF is
# allowed.
set limits {setup 2.0 hold 2.0 clock_to_output 2.0 combinational 2.0 capacitance 0.1}
set table {}
proc judge {corner type compared worst} {
    global limits table
    lassign $worst difference name model_value block_value
    set unit [expr {$type eq "capacitance" ? "fF" : "ps"}]
    set noun [expr {$type eq "capacitance" ? "pins" : "arcs"}]
    if {abs($difference) < 0.005} {
        set difference 0.0
    }
    set line [format "%-8s %-19s %4d %s, largest difference %+7.2f %s at %s (model %.2f, block %.2f)" \
        $corner $type $compared $noun $difference $unit $name $model_value $block_value]
    if {$type eq "shortest_to_output"} {
        out "note $line, not judged"
        set verdict "not judged"
    } elseif {abs($difference) > [dict get $limits $type]} {
        fail "$line, over [dict get $limits $type] $unit"
        set verdict FAIL
    } else {
        pass $line
        set verdict ok
    }
    lappend table [list $corner $type $compared [format "%+.2f %s" $difference $unit] $name $verdict]
}

try {
    # inputs
    set inputs [list $flow_dir/6_final.odb $flow_dir/6_final.spef $view_dir/$design.lef $view_dir/$design.func.sdc \
        $tech_dir/files.tcl $tech_dir/layers.tcl $tech_dir/m7_bands.tcl]
    foreach corner $corners {
        lappend inputs $view_dir/${design}_$corner.lib
    }
    foreach path $inputs {
        if {![file isfile $path] || [file size $path] == 0} {
            fail "$path is missing or empty"
        }
    }
    if {$failures} {
        finish
    }
    source $tech_dir/layers.tcl
    source $tech_dir/m7_bands.tcl
    file mkdir $work_dir

    # sessions
    # Every corner gets a session of its own for the block and for the model,
    # because with several corners loaded the model reads the slow delays.
    set threads [thread_count]
    foreach corner $corners {
        foreach session {block model} {
            set result $work_dir/${session}_$corner.txt
            set log $work_dir/${session}_$corner.log
            file delete $result
            set ::env(CHECK_SESSION) [list $session $corner]
            if {[catch {exec openroad -exit -no_init -threads $threads $script > $log 2>@1}]} {
                fail "the $session session at $corner ended with an error (see $log)"
            }
            unset ::env(CHECK_SESSION)
            set found($session,$corner) [read_findings $result]
        }
    }

    # ports
    foreach corner $corners {
        if {![dict get $found(block,$corner) complete] || ![dict get $found(model,$corner) complete]} {
            continue
        }
        set block_ports [dict get $found(block,$corner) ports]
        set missing 0
        set signals 0
        foreach {view label} {lef_pins LEF lib_pins Liberty} {
            set pins [dict get $found(model,$corner) $view]
            dict for {name values} $block_ports {
                lassign $values direction type
                if {$type in {power ground}} {
                    continue
                }
                if {![dict exists $pins $name]} {
                    fail "$corner: port $name of the block is not in the $label view"
                    incr missing
                } elseif {[lindex [dict get $pins $name] 0] ne $direction} {
                    fail "$corner: port $name is $direction in the block, [lindex [dict get $pins $name] 0] in the $label view"
                    incr missing
                }
            }
            dict for {name values} $pins {
                lassign $values direction type
                if {$type ni {power ground supply} && ![dict exists $block_ports $name]} {
                    fail "$corner: pin $name of the $label view is no port of the block"
                    incr missing
                }
            }
        }
        set supplies {}
        dict for {name values} $block_ports {
            lassign $values direction type
            if {$type in {power ground}} {
                lappend supplies $name
                set lef [dict get $found(model,$corner) lef_pins]
                set lib [dict get $found(model,$corner) lib_pins]
                if {![dict exists $lef $name] || [lindex [dict get $lef $name] 1] ne $type} {
                    fail "$corner: supply $name ($type) is not a $type pin of the abstract"
                    incr missing
                }
                if {![dict exists $lib $name] || [lindex [dict get $lib $name] 1] ne "supply"} {
                    fail "$corner: supply $name is not a pg_pin of the Liberty model"
                    incr missing
                }
            } else {
                incr signals
            }
        }
        if {!$signals || [llength $supplies] < 2} {
            fail "$corner: the block shows $signals signal ports and [llength $supplies] supplies"
        } elseif {!$missing} {
            pass "$corner: $signals signal ports in the block, the LEF and the Liberty with the same direction; supplies [lsort $supplies]"
        }
    }

    # abstract text
    # The abstract is read once more as text, so that a statement which the
    # LEF reader skips with a warning still fails the check.
    set lef $view_dir/$design.lef
    set text_counts {}
    set sections {MACRO 0 SIZE 0 OBS 0 LIBRARY 0}
    set section ""
    set layer ""
    set line_number 0
    foreach line [split [read_text $lef] "\n"] {
        incr line_number
        if {[regexp {^\s*$} $line]
                || [regexp {^(VERSION \S+|BUSBITCHARS "\S+"|DIVIDERCHAR "\S+") ;$} $line]
                || [regexp {^(UNITS|END UNITS)$} $line]
                || [regexp {^\s+(DATABASE MICRONS \d+|FOREIGN \S+ -?[0-9.]+ -?[0-9.]+|CLASS \S+|DIRECTION \S+|USE \S+) ;$} $line]
                || [regexp {^\s+(PORT|END)$} $line]} {
            continue
        }
        if {[regexp {^MACRO \S+$} $line]} {
            dict incr sections MACRO
        } elseif {[regexp {^\s+SIZE [0-9.]+ BY [0-9.]+ ;$} $line]} {
            dict incr sections SIZE
        } elseif {[regexp {^\s+PIN (\S+)$} $line -> section]} {
            set layer ""
        } elseif {[regexp {^\s+OBS$} $line]} {
            dict incr sections OBS
            set section OBS
            set layer ""
        } elseif {[regexp {^\s+LAYER (\S+) ;$} $line -> layer]} {
        } elseif {$section ne "" && $layer ne ""
                && [regexp {^\s+RECT\s+-?[0-9.]+ -?[0-9.]+ -?[0-9.]+ -?[0-9.]+ ;$} $line]} {
            dict incr text_counts "[expr {$section eq "OBS" ? "OBS" : "PIN"}] $layer"
        } elseif {$line eq "END LIBRARY"} {
            dict incr sections LIBRARY
        } elseif {[regexp {^\s*END \S+$} $line]} {
            set section ""
            set layer ""
        } else {
            fail "$lef line $line_number is not understood: [string trim $line]"
        }
    }
    dict for {name count} $sections {
        if {$count != 1} {
            fail "$lef has $count $name sections"
        }
    }
    if {![dict get $found(block,slow) complete] || ![dict get $found(model,slow) complete]} {
        finish
    }
    set database_counts {}
    foreach shape [dict get $found(model,slow) shapes] {
        lassign $shape name layer
        dict incr database_counts "[expr {$name eq "OBS" ? "OBS" : "PIN"}] $layer"
    }
    set differing {}
    foreach key [lsort -unique [concat [dict keys $text_counts] [dict keys $database_counts]]] {
        set in_text [expr {[dict exists $text_counts $key] ? [dict get $text_counts $key] : 0}]
        set in_database [expr {[dict exists $database_counts $key] ? [dict get $database_counts $key] : 0}]
        if {$in_text != $in_database} {
            lappend differing "$key $in_text in the text, $in_database read"
        }
    }
    if {[llength $differing]} {
        fail "$lef was not read whole: [join $differing {; }]"
    } else {
        pass "$lef: [tcl::mathop::+ 0 {*}[dict values $text_counts]] rectangles, all read"
    }

    # outline and bands
    set dbu [dict get $found(block,slow) dbu]
    if {![dict exists $found(block,slow) die] || ![dict exists $found(model,slow) size]} {
        fail "no outline from the database or the abstract"
        finish
    }
    if {[dict get $found(model,slow) dbu] != $dbu} {
        fail "the abstract's session counts [dict get $found(model,slow) dbu] units per micron, the database $dbu"
        finish
    }
    lassign [dict get $found(block,slow) die] die_x0 die_y0 die_x1 die_y1
    lassign [dict get $found(model,slow) size] width height
    if {$die_x0 != 0 || $die_y0 != 0 || $width != $die_x1 || $height != $die_y1} {
        fail "abstract size $width x $height against the die [dict get $found(block,slow) die]"
    } else {
        pass [format "abstract size %.3f x %.3f um, the die of the database" [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]]
    }

    set pitch [expr {round($m7_pitch * $dbu)}]
    set offset [expr {round($m7_offset * $dbu)}]
    set half_width [expr {round($m7_width * $dbu) / 2}]
    set bands {}
    for {set first $m7_band_first} {1} {incr first $m7_band_period} {
        set x0 [expr {$offset + $first * $pitch - $half_width}]
        set x1 [expr {$offset + ($first + $m7_band_tracks - 1) * $pitch + $half_width}]
        if {$x0 >= $die_x1} {
            break
        }
        lappend bands [list $x0 [expr {min($x1, $die_x1)}]]
    }
    set blockages [lsort -integer -index 0 [dict get $found(block,slow) bands]]
    set matched 0
    foreach band $bands blockage $blockages {
        lassign $band x0 x1
        lassign $blockage bx0 by0 bx1 by1
        if {$band eq "" || $blockage eq ""} {
            break
        }
        if {$bx0 == $x0 && $bx1 == $x1 && $by0 <= $die_y0 && $by1 >= $die_y1} {
            incr matched
        }
    }
    if {![llength $bands] || $matched != [llength $bands] || [llength $blockages] != [llength $bands]} {
        fail "[llength $bands] bands from m7_bands.tcl, [llength $blockages] M7 blockages in the database, $matched alike"
    } else {
        pass "[llength $bands] bands of $m7_band_tracks M7 tracks every $m7_band_period, each one the floorplan's M7 blockage"
    }

    set m7_shapes 0
    set intrusions {}
    set pin_layers {}
    foreach shape [dict get $found(model,slow) shapes] {
        lassign $shape name layer x0 y0 x1 y1
        if {$name ne "OBS"} {
            dict lappend pin_layers $name $layer
        }
        if {$layer ne "M7"} {
            continue
        }
        incr m7_shapes
        foreach band $bands {
            if {$x0 < [lindex $band 1] && $x1 > [lindex $band 0]} {
                lappend intrusions [format "%s %.3f-%.3f um" $name [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}]]
                break
            }
        }
    }
    if {!$m7_shapes} {
        fail "$lef has no M7 shape, so the block's own M7 wiring is not kept out of the top level's routing"
    } elseif {[llength $intrusions]} {
        fail "[llength $intrusions] of $m7_shapes M7 shapes of the abstract in the bands: [lrange $intrusions 0 4]"
    } else {
        pass "none of the abstract's $m7_shapes M7 shapes in the [llength $bands] bands"
    }

    set misplaced 0
    dict for {name values} [dict get $found(model,slow) lef_pins] {
        lassign $values direction type
        set layers [expr {[dict exists $pin_layers $name] ? [lsort -unique [dict get $pin_layers $name]] : {}}]
        if {$type in {power ground}} {
            if {$layers ne [lsort $supply_only_layers]} {
                fail "supply pin $name is on [expr {[llength $layers] ? $layers : "no layer"}], not on [lsort $supply_only_layers]"
                incr misplaced
            }
        } else {
            set stray {}
            foreach layer $layers {
                if {$layer ni $signal_layers} {
                    lappend stray $layer
                }
            }
            if {![llength $layers] || [llength $stray]} {
                fail "signal pin $name is on [expr {[llength $layers] ? $layers : "no layer"}]"
                incr misplaced
            }
        }
    }
    if {!$misplaced} {
        pass "supply pins on [lsort $supply_only_layers] only, signal pins on $signal_layers"
    }

    # arcs and pin capacitances
    foreach corner $corners {
        if {![dict get $found(block,$corner) complete] || ![dict get $found(model,$corner) complete]} {
            continue
        }
        set model_arcs [dict get $found(model,$corner) arcs]
        set block_arcs [dict get $found(block,$corner) arcs]
        if {![dict size $model_arcs] || ![dict size $block_arcs]} {
            fail "$corner: [dict size $model_arcs] arcs in the model, [dict size $block_arcs] in the block"
            continue
        }

        # The model holds one table per output arc, written from the longest
        # path, and a top level reads it for hold as well. The block's shortest
        # path is set against it and shown, not judged, because the model has
        # no place for it. Hold at those ports rests on the block's own port
        # budgets.
        foreach type {setup hold clock_to_output combinational shortest_to_output} {
            set compared 0
            set worst ""
            dict for {key value} $block_arcs {
                if {[lindex $key 0] ne $type} {
                    continue
                }
                set model_key [lreplace $key 0 0 [expr {$type eq "shortest_to_output" ? "clock_to_output" : $type}]]
                if {![dict exists $model_arcs $model_key]} {
                    if {$type ne "shortest_to_output"} {
                        fail "$corner: $key of the block has no arc in the model"
                    }
                    continue
                }
                incr compared
                set difference [expr {[dict get $model_arcs $model_key] - $value}]
                if {$worst eq "" || abs($difference) > abs([lindex $worst 0])} {
                    set worst [list $difference "[lindex $key 1] [lindex $key 4]" [dict get $model_arcs $model_key] $value]
                }
            }
            if {$type ne "shortest_to_output"} {
                dict for {key value} $model_arcs {
                    if {[lindex $key 0] eq $type && ![dict exists $block_arcs $key]} {
                        fail "$corner: $key of the model has no path in the block"
                    }
                }
            }
            if {$compared} {
                judge $corner $type $compared $worst
            }
        }

        set model_capacitances [dict get $found(model,$corner) capacitances]
        set compared 0
        set worst ""
        dict for {name value} [dict get $found(block,$corner) capacitances] {
            if {![dict exists $model_capacitances $name]} {
                fail "$corner: pin $name has no capacitance in the model"
                continue
            }
            incr compared
            set difference [expr {[dict get $model_capacitances $name] - $value}]
            if {$worst eq "" || abs($difference) > abs([lindex $worst 0])} {
                set worst [list $difference $name [dict get $model_capacitances $name] $value]
            }
        }
        if {$compared} {
            judge $corner capacitance $compared $worst
        } else {
            fail "$corner: no pin capacitance compared"
        }
    }

    out [format "%-8s %-19s %5s %11s  %-26s %s" corner kind count largest port result]
    foreach row $table {
        out [format "%-8s %-19s %5s %11s  %-26s %s" {*}$row]
    }

    finish
} on error {message} {
    fail "the check stopped: $message"
    finish
}
