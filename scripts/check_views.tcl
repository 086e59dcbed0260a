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
set modes {func shift}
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
    lassign $::env(CHECK_SESSION) session corner mode
    source $tech_dir/files.tcl
    if {$session eq "written"} {
        suppress_msg 1212
    } else {
        suppress_message STA 1212
    }
    set out [open $work_dir/[join [concat $session $mode $corner] _].txt w]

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

    # port slacks
    # The worst setup and hold slack of the paths that start or end at each
    # port, for each corner and transition at the port.
    proc port_slacks {out skipped corners} {
        foreach port [concat [all_inputs] [all_outputs]] {
            set name [get_full_name $port]
            if {$name in $skipped} {
                continue
            }
            set direction [get_property $port direction]
            set end [expr {$direction eq "input" ? "from" : "to"}]
            foreach corner $corners {
                set scenes [expr {[llength $corners] > 1 ? [list -scenes $corner] : {}}]
                foreach rf {rise fall} {
                    set worst {max INF min INF}
                    foreach path_end [find_timing_paths -${rf}_$end $port {*}$scenes -path_delay min_max \
                            -group_path_count 1 -endpoint_path_count 1] {
                        set side [$path_end min_max]
                        set slack [picoseconds [$path_end slack]]
                        if {[dict get $worst $side] eq "INF" || $slack < [dict get $worst $side]} {
                            dict set worst $side $slack
                        }
                    }
                    foreach side {max min} {
                        puts $out "slack $name $direction $side $rf $corner [dict get $worst $side]"
                    }
                }
            }
        }
    }

    proc clock_sources {} {
        set sources {}
        foreach clock [all_clocks] {
            foreach source [$clock sources] {
                lappend sources [get_full_name $source]
            }
        }
        return $sources
    }

    if {$session eq "constraints"} {
        # The original constraints with the helper, on the final database
        # with every corner loaded, as flow/views.tcl resolves them.
        read_db $flow_dir/6_final.odb
        define_corners {*}$corners
        foreach corner $corners {
            foreach lib [concat $libs($corner) $macro_libs] {
                read_liberty -corner $corner $lib
            }
        }
        foreach corner $corners {
            read_spef -corner $corner $flow_dir/6_final.spef
        }
        set ::clock_tree_built 1
        read_sdc constraints/$design.$mode.sdc
        set_propagated_clock [all_clocks]

        # reference registers
        # The clock arrival at the chosen pin, midway between early and
        # late, against the mean of the clock's registers at each corner.
        foreach clock [all_clocks] {
            set clock_name [get_name $clock]
            set pin [lindex [at_mean_arrival $clock_name] end]
            puts $out "reference $clock_name [get_full_name $pin]"
            set arrivals {}
            foreach side {min max} {
                set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene tag_clock]
                            && $tag_clock eq $clock_name} {
                        dict lappend arrivals $scene [expr {[$path arrival] - [$clock time rise]}]
                    }
                }
                $paths finish
            }
            foreach corner $corners {
                if {![dict exists $arrivals $corner]} {
                    error "no clock arrival at [get_full_name $pin] at $corner"
                }
                set values [dict get $arrivals $corner]
                set middle [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
                set offset [expr {[sta::time_sta_ui $middle] - [mean_clock_arrival $clock_name $corner]}]
                puts $out "offset $clock_name $corner [format %.3f $offset]"
            }
        }

        set skipped [clock_sources]
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} {
                lappend skipped [$bterm getName]
            }
        }
        port_slacks $out $skipped $corners
    } elseif {$session eq "written"} {
        # A plain OpenSTA session on the delivered netlist and SPEF. The
        # helper must not be there, so that the file is read as a timer
        # without it reads it.
        if {[llength [info commands *mean_arrival]] || [namespace exists ::clock_arrival]} {
            error "the sign-off helper is loaded in the plain session"
        }
        foreach lib [concat $libs($corner) $macro_libs] {
            read_liberty $lib
        }
        read_verilog $view_dir/$design.v
        link_design $design
        read_spef $view_dir/$design.spef
        read_sdc $view_dir/$design.$mode.sdc
        if {[llength [info commands *mean_arrival]] || [namespace exists ::clock_arrival]} {
            error "$view_dir/$design.$mode.sdc loads the sign-off helper"
        }
        port_slacks $out [clock_sources] [list $corner]
    } elseif {$session eq "block"} {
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
                            keep_least "clock_to_output_min $key" $delay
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
        read_liberty -max $view_dir/${design}_$corner.lib
        read_liberty -min $view_dir/${design}_${corner}_min.lib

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
        # The hold view is read for min analysis, so every min delay below
        # comes from it.
        foreach {library kind} [list ${design}_$corner lib_pin ${design}_${corner}_min hold_pin] {
            set cells [get_lib_cells -quiet $library/$design]
            if {[llength $cells] != 1} {
                error "[llength $cells] cells $design in the library $library"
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
                    puts $out "$kind [$member name] [get_property $member direction] $type"
                    if {$type eq "signal" && $kind eq "lib_pin"} {
                        puts $out "capacitance [$member name] [femtofarads [$member capacitance [sta::cmd_scene] max]]"
                    }
                }
            }
            $ports finish
        }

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
                        "Reg Clk to Q" {
                            keep "clock_to_output $name $from $from_rf $to_rf" \
                                [picoseconds [$edge arc_delay $arc [sta::cmd_scene] max]]
                            keep_least "clock_to_output_min $name $from $from_rf $to_rf" \
                                [picoseconds [$edge arc_delay $arc [sta::cmd_scene] min]]
                        }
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
    set found [dict create complete 0 ports {} arcs {} capacitances {} bands {} lef_pins {} shapes {} lib_pins {} \
        hold_pins {} slacks {} references {} offsets {}]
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
        } elseif {[regexp {^(port|lef_pin|lib_pin|hold_pin) (\S+) (\S+) (\S+)$} $line -> kind name direction type]} {
            set group [dict get {port ports lef_pin lef_pins lib_pin lib_pins hold_pin hold_pins} $kind]
            dict set found $group $name [list $direction $type]
        } elseif {[regexp "^lef_shape (\\S+) (\\S+)(?: $integer $integer $integer $integer)?\$" $line -> name layer x0 y0 x1 y1]} {
            dict lappend found shapes [list $name $layer $x0 $y0 $x1 $y1]
        } elseif {[regexp "^arc (setup|hold|clock_to_output|clock_to_output_min|combinational) (\\S+) (\\S+) (rise|fall) (rise|fall) $number\$" \
                $line -> type name other from_rf to_rf value]} {
            dict set found arcs [list $type $name $other $from_rf $to_rf] $value
        } elseif {[regexp "^capacitance (\\S+) $number\$" $line -> name value]} {
            dict set found capacitances $name $value
        } elseif {[regexp "^slack (\\S+) (input|output) (max|min) (rise|fall) (\\w+) ($number|INF)\$" \
                $line -> name direction side rf corner value]} {
            dict set found slacks $corner [list $name $direction $side $rf] $value
        } elseif {[regexp {^reference (\S+) (\S+)$} $line -> clock pin]} {
            dict set found references $clock $pin
        } elseif {[regexp "^offset (\\S+) (\\w+) $number\$" $line -> clock corner value]} {
            dict set found offsets $clock $corner $value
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
# allowed. The hold view's tables are moved by the difference between the
# shortest and the longest path at the port, so they are held to the same
# 2 ps as the longest.
set limits {setup 2.0 hold 2.0 clock_to_output 2.0 clock_to_output_min 2.0 combinational 2.0 capacitance 0.1}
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
    if {abs($difference) > [dict get $limits $type]} {
        fail "$line, over [dict get $limits $type] $unit"
        set verdict FAIL
    } else {
        pass $line
        set verdict ok
    }
    lappend table [list $corner $type $compared [format "%+.2f %s" $difference $unit] $name $verdict]
}

# written constraints against the originals
# Both sessions time the same reference registers on the same parasitics, so
# port slacks are held to 0.05 ps, the rounding of the two readers. A lost
# constraint or an ideal clock moves them far more, and a register other
# than the helper's fails by its name.
set slack_limit 0.05
set sdc_table {}

# Lines other than comments, with the helper's lines set aside. A helper
# line of the original and its written form must name the same variable and
# clock.
proc constraint_lines {text kind} {
    set kept {}
    set references {}
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {$kind eq "original" && $line eq "source /opt/signoff/sdc.tcl"} {
            continue
        }
        if {$kind eq "original" && [regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
            lappend references "$variable $clock"
            continue
        }
        if {$kind eq "written" && $line eq {set_propagated_clock [all_clocks]}} {
            continue
        }
        if {$kind eq "written"
                && [regexp {^set (\w+) \[list -clock (\w+) -reference_pin \[get_pins \{([^\{\}]+)\}\]\]$} $line -> variable clock pin]} {
            lappend references "$variable $clock"
            continue
        }
        lappend kept $line
    }
    return [list $kept $references]
}

# warnings of a plain session
# A plain session that reads everything prints nothing, so its log may be
# empty.
proc session_warnings {log} {
    if {![file isfile $log]} {
        return [list "$log was not written"]
    }
    set channel [open $log r]
    set text [read $channel]
    close $channel
    set warnings {}
    foreach line [split $text "\n"] {
        if {[regexp {^(Warning|Error)} $line]} {
            lappend warnings $line
        }
    }
    return $warnings
}

try {
    # inputs
    set inputs [list $flow_dir/6_final.odb $flow_dir/6_final.spef $view_dir/$design.lef \
        $view_dir/$design.v $view_dir/$design.spef $tech_dir/files.tcl $tech_dir/layers.tcl $tech_dir/m7_bands.tcl]
    foreach mode $modes {
        lappend inputs $view_dir/$design.$mode.sdc constraints/$design.$mode.sdc
    }
    foreach corner $corners {
        lappend inputs $view_dir/${design}_$corner.lib $view_dir/${design}_${corner}_min.lib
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

    # The original constraints of a mode are timed with the helper on the
    # final database with every corner loaded, and the written ones in plain
    # OpenSTA on the delivered netlist and SPEF, one corner at a time.
    foreach mode $modes {
        foreach corner [concat {{}} $corners] {
            set session [expr {$corner eq "" ? "constraints" : "written"}]
            set name [join [concat $session $mode $corner] _]
            set result $work_dir/$name.txt
            set log $work_dir/$name.log
            file delete $result
            set ::env(CHECK_SESSION) [list $session $corner $mode]
            set command [expr {$session eq "written" ? [list sta -no_init -no_splash -exit] : [list openroad -exit -no_init]}]
            if {[catch {exec {*}$command -threads $threads $script > $log 2>@1}]} {
                fail "the session $name ended with an error (see $log)"
            }
            unset ::env(CHECK_SESSION)
            set found($name) [read_findings $result]
            if {$session eq "written"} {
                set warnings [session_warnings $log]
                if {[llength $warnings]} {
                    fail "$mode at $corner: [llength $warnings] warnings or errors in the plain session, first: [lindex $warnings 0]"
                }
            }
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
        if {[lsort -stride 2 [dict get $found(model,$corner) hold_pins]] ne [lsort -stride 2 [dict get $found(model,$corner) lib_pins]]} {
            fail "$corner: the pins of the hold view differ from those of the model"
            incr missing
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
            pass "$corner: $signals signal ports in the block, the LEF, the Liberty and its hold view with the same direction; supplies [lsort $supplies]"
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

        # The min clock-to-output arcs are the hold view's, read for min
        # analysis, against the block's shortest paths.
        foreach type {setup hold clock_to_output clock_to_output_min combinational} {
            set compared 0
            set worst ""
            dict for {key value} $block_arcs {
                if {[lindex $key 0] ne $type} {
                    continue
                }
                if {![dict exists $model_arcs $key]} {
                    fail "$corner: $key of the block has no arc in the model"
                    continue
                }
                incr compared
                set difference [expr {[dict get $model_arcs $key] - $value}]
                if {$worst eq "" || abs($difference) > abs([lindex $worst 0])} {
                    set worst [list $difference "[lindex $key 1] [lindex $key 4]" [dict get $model_arcs $key] $value]
                }
            }
            dict for {key value} $model_arcs {
                if {[lindex $key 0] eq $type && ![dict exists $block_arcs $key]} {
                    fail "$corner: $key of the model has no path in the block"
                }
            }
            if {$compared} {
                judge $corner $type $compared $worst
            } elseif {$type in {clock_to_output clock_to_output_min}} {
                fail "$corner: no $type arc compared"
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

    # written constraints
    foreach mode $modes {
        set original [read_text constraints/$design.$mode.sdc]
        set written [read_text $view_dir/$design.$mode.sdc]
        set path $view_dir/$design.$mode.sdc
        if {![string match "# generated by flow/views.tcl *" $written]} {
            fail "$path does not begin with the comment that flow/views.tcl writes"
        }
        if {[regexp {\ysource\y|/opt/signoff|at_mean_arrival|mean_clock_arrival} $written]} {
            fail "$path still uses the sign-off helper"
        }
        lassign [constraint_lines $original original] original_lines original_references
        lassign [constraint_lines $written written] written_lines written_references
        if {![llength $original_references] || $original_references ne $written_references} {
            fail "$mode: reference lines [join $written_references {, }] written for [join $original_references {, }]"
        }
        if {$original_lines ne $written_lines} {
            set line 0
            while {[lindex $original_lines $line] eq [lindex $written_lines $line]} {
                incr line
            }
            fail "$path differs from the original beyond the helper lines, first at '[lindex $written_lines $line]' for '[lindex $original_lines $line]'"
        } else {
            pass "$path: [llength $written_lines] constraints as in the original, [llength $written_references] reference lines resolved"
        }

        set original $found(constraints_$mode)
        if {![dict get $original complete]} {
            continue
        }
        set pins {}
        foreach {match clock pin} [regexp -all -inline {\nset \w+ \[list -clock (\w+) -reference_pin \[get_pins \{([^\{\}]+)\}\]\]} $written] {
            dict set pins $clock $pin
        }
        dict for {clock pin} [dict get $original references] {
            if {![dict exists $pins $clock] || [dict get $pins $clock] ne $pin} {
                fail "$path: $clock counts from [expr {[dict exists $pins $clock] ? [dict get $pins $clock] : "no pin"}], the helper chooses $pin"
            } else {
                set offsets {}
                foreach corner $corners {
                    lappend offsets [format "%+.2f ps at %s" [dict get $original offsets $clock $corner] $corner]
                }
                out "note $mode: $clock counts from $pin, off the mean by [join $offsets {, }]"
            }
        }
        if {[dict size $pins] != [dict size [dict get $original references]]} {
            fail "$path names [dict size $pins] reference pins for [dict size [dict get $original references]] clocks"
        }

        foreach corner $corners {
            set written_found $found(written_${mode}_$corner)
            if {![dict get $written_found complete]} {
                continue
            }
            set original_slacks [expr {[dict exists $original slacks $corner] ? [dict get $original slacks $corner] : {}}]
            set written_slacks [expr {[dict exists $written_found slacks $corner] ? [dict get $written_found slacks $corner] : {}}]
            if {![dict size $original_slacks]} {
                fail "$mode at $corner: no port slack from the original constraints"
                continue
            }
            foreach key [lsort -unique [concat [dict keys $original_slacks] [dict keys $written_slacks]]] {
                if {![dict exists $original_slacks $key] || ![dict exists $written_slacks $key]} {
                    fail "$mode at $corner: [lrange $key 0 1] is timed in only one of the two sessions"
                }
            }
            foreach direction {input output} {
                foreach side {max min} {
                    set check [expr {$side eq "max" ? "setup" : "hold"}]
                    set compared 0
                    set unconstrained 0
                    set worst ""
                    dict for {key value} $original_slacks {
                        lassign $key name port_direction port_side
                        if {$port_direction ne $direction || $port_side ne $side || ![dict exists $written_slacks $key]} {
                            continue
                        }
                        set other [dict get $written_slacks $key]
                        if {$value eq "INF" || $other eq "INF"} {
                            if {$value ne $other} {
                                fail "$mode at $corner: $check at $name [lindex $key 3] is $value with the helper, $other as written"
                            }
                            incr unconstrained
                            continue
                        }
                        incr compared
                        set difference [expr {$other - $value}]
                        if {$worst eq "" || abs($difference) > abs([lindex $worst 0])} {
                            set worst [list $difference "$name [lindex $key 3]" $other $value]
                        }
                    }
                    set kind "$direction $check"
                    if {!$compared} {
                        fail "$mode at $corner: no $kind slack compared"
                        continue
                    }
                    lassign $worst difference name written_value original_value
                    if {abs($difference) < 0.005} {
                        set difference 0.0
                    }
                    set line [format "%-5s %-8s %-13s %4d slacks, largest difference %+6.2f ps at %s (written %.2f, original %.2f), %d unconstrained" \
                        $mode $corner $kind $compared $difference $name $written_value $original_value $unconstrained]
                    if {abs($difference) > $slack_limit} {
                        fail "$line, over $slack_limit ps"
                        set verdict FAIL
                    } else {
                        pass $line
                        set verdict ok
                    }
                    lappend sdc_table [list $mode $corner $kind $compared [format "%+.2f ps" $difference] $name $verdict]
                }
            }
        }
    }

    out [format "%-8s %-19s %5s %11s  %-26s %s" corner kind count largest port result]
    foreach row $table {
        out [format "%-8s %-19s %5s %11s  %-26s %s" {*}$row]
    }
    out [format "%-6s %-8s %-13s %5s %10s  %-26s %s" mode corner slack count largest port result]
    foreach row $sdc_table {
        out [format "%-6s %-8s %-13s %5s %10s  %-26s %s" {*}$row]
    }

    finish
} on error {message} {
    fail "the check stopped: $message"
    finish
}
