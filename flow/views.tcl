# VIEW_CORNER names the one corner that a session loads to write its timing
# model, because with several corners loaded every model gets the slow
# corner's clock-to-output. Without it the session writes the abstract and
# the copies.
if {[info exists ::env(VIEW_CORNER)]} {
    set flow_corners [list $::env(VIEW_CORNER)]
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
            $flow_dir/6_final.gds $view_dir/$design.gds \
            constraints/dorab_lsd.func.sdc $view_dir/$design.func.sdc \
            constraints/dorab_lsd.shift.sdc $view_dir/$design.shift.sdc] {
        require_file $source
        exec cp $source $target
        require_file $target
    }
}
