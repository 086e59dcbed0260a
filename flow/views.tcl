# VIEW_CORNER names the one corner that a session loads to write its timing
# models, because with several corners loaded every model gets the slow
# corner's clock-to-output. VIEW_MODE names the mode whose constraints a
# session writes, with every corner loaded. Without either the session
# writes the abstract and the copies.
if {[info exists ::env(VIEW_CORNER)]} {
    set flow_corners [list $::env(VIEW_CORNER)]
} elseif {[info exists ::env(VIEW_MODE)]} {
    set flow_corners {slow typical fast}
}
source flow/setup.tcl

read_db $flow_dir/6_final.odb
set block [ord::get_db_block]
set design [$block getName]
set view_dir $flow_dir/views
file mkdir $view_dir

proc require_file {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        error "$path is missing or empty"
    }
}

proc read_text {path} {
    require_file $path
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# ports and supplies
set ports {}
set supplies {}
foreach bterm [$block getBTerms] {
    set type [$bterm getSigType]
    if {$type in {POWER GROUND}} {
        dict set supplies [$bterm getName] $type
    } else {
        lappend ports [$bterm getName]
    }
}
if {![llength $ports] || [dict size $supplies] < 2} {
    error "$design has [llength $ports] signal ports and [dict size $supplies] supply ports"
}

if {[info exists ::env(VIEW_CORNER)]} {
    set corner $::env(VIEW_CORNER)

    # model constraints
    # The model counts the clock port's driving cell into every arc, and the
    # port loads a second time into its output tables and pin capacitances
    # (views-01: clock-to-output 13.1 ps slow at SS, inputs 4 fF heavy), so
    # it is written from a copy of the functional constraints without them.
    set kept {}
    foreach line [split [read_text constraints/dorab_lsd.func.sdc] "\n"] {
        if {![regexp {^\s*(set_driving_cell|set_load)\s} $line]} {
            lappend kept $line
        }
    }
    set model_sdc [join $kept "\n"]
    if {[regexp {set_driving_cell|set_load} $model_sdc]} {
        error "set_driving_cell or set_load is left in the model constraints"
    }
    set channel [open $flow_dir/views_$corner.sdc w]
    puts -nonewline $channel $model_sdc
    close $channel

    read_spef $flow_dir/6_final.spef
    set ::clock_tree_built 1
    read_sdc $flow_dir/views_$corner.sdc
    set_propagated_clock [all_clocks]

    set liberty $view_dir/${design}_$corner.lib
    write_timing_model -library_name ${design}_$corner -cell_name $design $liberty

    # supply pins
    # The model lists the supply ports as plain inputs. They are rewritten as
    # pg_pin groups, as in the kit's cells, so that a top level never takes
    # them for signals.
    set text [read_text $liberty]
    if {![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage]} {
        error "$liberty gives no nominal voltage"
    }
    set voltage_maps ""
    dict for {supply type} $supplies {
        set role [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
        set level [expr {$type eq "POWER" ? $voltage : 0}]
        append voltage_maps "  voltage_map ($supply, $level);\n"
        set pattern [string map [list NAME $supply] {\ypin\("NAME"\)\s*\{[^\}]*\}}]
        set group [string map [list NAME $supply ROLE $role] \
            "pg_pin(\"NAME\") {\n      voltage_name : NAME;\n      pg_type : ROLE;\n    }"]
        if {[regsub $pattern $text $group text] != 1} {
            error "$liberty has no single pin $supply to rewrite"
        }
    }
    if {![regsub {(\n\s*nom_voltage[^\n]*\n)} $text "\\1$voltage_maps" text]} {
        error "$liberty has no line for the voltage maps"
    }
    if {[regsub {\n(\s*comment\s*:)\s*"[^"]*";} $text "\n\\1 \"clock-to-output from the longest paths\";" text] != 1} {
        error "$liberty has no comment line"
    }
    set channel [open $liberty w]
    puts -nonewline $channel $text
    close $channel

    # liberty check
    set text [read_text $liberty]
    if {![regexp "\\ycell\\s*\\(\\s*\"?$design\"?\\s*\\)" $text]} {
        error "$liberty holds no cell $design"
    }
    set pins {}
    foreach {match name} [regexp -all -inline {\ypin\s*\(\s*"?([^")\s]+)"?\s*\)} $text] {
        dict set pins $name 1
    }
    set missing {}
    foreach port $ports {
        if {![dict exists $pins $port]} {
            lappend missing $port
        }
    }
    foreach supply [dict keys $supplies] {
        if {![regexp "\\ypg_pin\\(\"$supply\"\\)" $text]} {
            lappend missing $supply
        }
    }
    if {[llength $missing]} {
        error "$liberty has no pin for [llength $missing] ports: [lrange $missing 0 9]"
    }
    set arcs [llength [regexp -all -inline {\ytiming\s*\(\s*\)} $text]]
    puts "$liberty: cell $design, [dict size $pins] pins, [dict size $supplies] supply pins, $arcs timing groups"

    # shortest paths
    # The model has one table per clocked output, from its longest path, so
    # a hold check through it at the top level is optimistic. The hold view
    # is a copy with each table moved by the difference to the shortest path,
    # both taken here as write_timing_model takes them, without derates.
    if {![regexp {\ytime_unit\s*:\s*"1ps"\s*;} $text]} {
        error "$liberty does not count time in picoseconds"
    }
    unset_timing_derate
    sta::worst_slack_cmd max
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [$clock sources] {
            dict set clock_ports [get_name $clock] [get_full_name $source]
        }
    }
    set arrivals {}
    foreach port [all_outputs] {
        set name [get_full_name $port]
        foreach vertex [[sta::get_port_pin $port] vertices] {
            foreach rf {rise fall} {
                foreach side {min max} {
                    set paths [$vertex path_iterator $rf $side]
                    while {[$paths has_next]} {
                        set path [$paths next]
                        if {![regexp {^\S+ \S+ [\^v](?:min|max) (\S+) ([\^v]) } [$path tag] -> clock mark]} {
                            continue
                        }
                        set clock_rf [expr {$mark eq "^" ? "rise" : "fall"}]
                        set timing_type [expr {$mark eq "^" ? "rising_edge" : "falling_edge"}]
                        set delay [expr {([$path arrival] - [[sta::find_clock $clock] time $clock_rf]) * 1e12}]
                        set key [list $name [dict get $clock_ports $clock] $timing_type $rf]
                        if {![dict exists $arrivals $key $side]
                                || [tcl::mathfunc::$side $delay [dict get $arrivals $key $side]] == $delay} {
                            dict set arrivals $key $side $delay
                        }
                    }
                    $paths finish
                }
            }
        }
    }
    set moves {}
    dict for {key sides} $arrivals {
        if {![dict exists $sides min] || ![dict exists $sides max]} {
            error "$key has no [expr {[dict exists $sides min] ? "longest" : "shortest"}] path"
        }
        dict set moves $key [expr {[dict get $sides min] - [dict get $sides max]}]
    }

    # hold view
    set hold_liberty $view_dir/${design}_${corner}_min.lib
    set hold_lines {}
    set pin ""
    set direction ""
    set related ""
    set timing_type ""
    set table ""
    set moved {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set direction ""
        } elseif {[regexp {^\s*direction\s*:\s*(\w+)\s*;} $line -> direction]} {
        } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
            set related ""
            set timing_type ""
        } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"\s*;} $line -> related]} {
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> timing_type]} {
        } elseif {[regexp {^\s*(\w+)\([^)]*\)\s*\{} $line -> table]} {
        } elseif {$direction eq "output" && $table in {cell_rise cell_fall} && [regexp {^\s*values\(} $line]} {
            if {$timing_type ni {rising_edge falling_edge}} {
                error "$liberty: $pin has a $timing_type arc, which the hold view cannot take from a shortest path"
            }
            set key [list $pin $related $timing_type [string range $table 5 end]]
            if {![dict exists $moves $key] || [dict exists $moved $key]} {
                error "$liberty: no shortest path, or a second table, for $key"
            }
            if {![regexp {^(\s*values\(")([^"]+)("\);)\s*$} $line -> head values tail]} {
                error "$liberty: values of $key not on one line: $line"
            }
            set shifted {}
            foreach value [split $values ","] {
                lappend shifted [format %.5f [expr {[string trim $value] + [dict get $moves $key]}]]
            }
            set line "$head[join $shifted ,]$tail"
            dict set moved $key 1
        }
        lappend hold_lines $line
    }
    if {[dict size $moved] != [dict size $moves]} {
        error "$liberty: [dict size $moves] clocked output arcs measured, [dict size $moved] tables moved"
    }
    set hold_text [join $hold_lines "\n"]
    if {[regsub "library \\(${design}_$corner\\)" $hold_text "library (${design}_${corner}_min)" hold_text] != 1
            || [regsub {(\n\s*comment\s*:)\s*"[^"]*";} $hold_text "\\1 \"clock-to-output from the shortest paths\";" hold_text] != 1} {
        error "$liberty has no single library name or comment to rewrite for the hold view"
    }
    set channel [open $hold_liberty w]
    puts -nonewline $channel $hold_text
    close $channel
    require_file $hold_liberty
    set largest [lindex [lsort -real -index 1 [lmap {key move} $moves {list $key $move}]] 0]
    puts [format "%s: %d tables moved to the shortest path, by up to %.1f ps (%s)" \
        $hold_liberty [dict size $moved] [expr {-[lindex $largest 1]}] [lindex $largest 0]]
} elseif {[info exists ::env(VIEW_MODE)]} {
    set mode $::env(VIEW_MODE)
    set constraints constraints/$design.$mode.sdc
    foreach corner $flow_corners {
        read_spef -corner $corner $flow_dir/6_final.spef
    }
    set ::clock_tree_built 1
    read_sdc $constraints
    set_propagated_clock [all_clocks]

    # reference pins
    # Each at_mean_arrival line is replaced by the clock and register pin
    # that the helper returns here, on the final block with every corner
    # loaded, so that a timer without the helper reads the same budgets. The
    # helper propagates the clocks when it measures them, so the written
    # file propagates them in its place.
    set sdc $view_dir/$design.$mode.sdc
    set written [list "# generated by flow/views.tcl from $constraints"]
    set references {}
    foreach line [split [string trimright [read_text $constraints] "\n"] "\n"] {
        if {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line]} {
            lappend written "set_propagated_clock \[all_clocks\]" \
                "# registers nearest the mean clock arrival at [join [lrange $flow_corners 0 end-1] {, }] and [lindex $flow_corners end] on the final block"
            continue
        }
        if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
            set words [at_mean_arrival $clock]
            if {[llength $words] != 4 || [lindex $words 0] ne "-clock" || [lindex $words 2] ne "-reference_pin"} {
                error "at_mean_arrival $clock gives '$words', with no reference pin"
            }
            set reference [get_full_name [lindex $words 3]]
            set found [get_pins -quiet $reference]
            if {[regexp {[\{\}\\]} $reference] || [llength $found] != 1 || [get_full_name $found] ne $reference} {
                error "the reference pin $reference of $clock is not found again by its name"
            }
            lappend written "set $variable \[list -clock [lindex $words 1] -reference_pin \[get_pins {$reference}\]\]"
            lappend references "$clock at $reference"
            continue
        }
        if {[regexp {/opt/signoff|at_mean_arrival|mean_clock_arrival} $line]} {
            error "$constraints has a use of the helper that is not replaced: $line"
        }
        lappend written $line
    }
    set text "[join $written "\n"]\n"
    if {![llength $references] || [regexp {\ysource\y|/opt/signoff|at_mean_arrival|mean_clock_arrival} [join [lrange $written 1 end] "\n"]]} {
        error "$sdc would keep the helper or has no reference pin"
    }
    set channel [open $sdc w]
    puts -nonewline $channel $text
    close $channel
    require_file $sdc
    puts "$sdc: [join $references {, }]"
} else {
    # abstract
    # The M7 blockages keep the block's own router out of the bands that the
    # SoC's buses cross over, so they are dropped before the abstract is
    # written, to leave those bands open at the top level.
    foreach obstruction [$block getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
            odb::dbObstruction_destroy $obstruction
        }
    }

    # shape-following obstructions, as -bloat_occupied_layers or the default bloat of 10 pitches would fill the M7 bands
    set lef $view_dir/$design.lef
    write_abstract_lef -bloat_factor 4 $lef

    # LEF check
    set die_width [microns [[$block getDieArea] xMax]]
    set bands {}
    for {set first $m7_band_first} {1} {incr first $m7_band_period} {
        set band_start [expr {$m7_offset + $first * $m7_pitch - $m7_width / 2}]
        if {$band_start >= $die_width} {
            break
        }
        lappend bands [list $band_start [expr {$band_start + ($m7_band_tracks - 1) * $m7_pitch + $m7_width}]]
    }

    set pins {}
    set pin ""
    set layer ""
    set m7_shapes 0
    set band_shapes 0
    foreach line [split [read_text $lef] "\n"] {
        regexp {^\s+LAYER (\S+) ;} $line -> layer
        if {[regexp {^  PIN (\S+)} $line -> pin]} {
            dict set pins $pin ""
        } elseif {$pin ne "" && [regexp {^\s+USE (\S+) ;} $line -> use]} {
            dict set pins $pin $use
        } elseif {$layer eq "M7" && [regexp {^\s+RECT\s+(\S+) \S+ (\S+) \S+ ;} $line -> x0 x1]} {
            incr m7_shapes
            foreach band $bands {
                lassign $band band_start band_end
                if {$band_start >= $x1} {
                    break
                }
                if {$x0 < $band_end} {
                    incr band_shapes
                    break
                }
            }
        }
    }
    set missing {}
    foreach port $ports {
        if {![dict exists $pins $port]} {
            lappend missing $port
        }
    }
    dict for {supply type} $supplies {
        if {![dict exists $pins $supply] || [dict get $pins $supply] ne $type} {
            lappend missing "$supply ($type)"
        }
    }
    if {[llength $missing]} {
        error "$lef lacks [llength $missing] pins: [lrange $missing 0 9]"
    }
    if {!$m7_shapes || $band_shapes} {
        error "$lef has $band_shapes of $m7_shapes M7 shapes in the reserved bands"
    }
    puts "$lef: [dict size $pins] pins ([dict size $supplies] supplies), none of $m7_shapes M7 shapes in the bands"

    # hand-off copies
    foreach {source target} [list \
            $flow_dir/6_final.v $view_dir/$design.v \
            $flow_dir/6_final.spef $view_dir/$design.spef \
            $flow_dir/6_final.gds $view_dir/$design.gds] {
        require_file $source
        exec cp $source $target
        require_file $target
    }
}
