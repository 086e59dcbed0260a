if {[llength $argv] != 1} {
    puts stderr "usage: tclsh tech_setup.tcl OUTDIR"
    exit 2
}
set out [file normalize [lindex $argv 0]]
if {![info exists env(FLOW_HOME)]} {
    puts stderr "tech_setup: FLOW_HOME is not set"
    exit 1
}
set platform [file join $env(FLOW_HOME) platforms asap7]
file mkdir $out

proc require {path} {
    if {![file exists $path]} {
        puts stderr "tech_setup: missing $path"
        exit 1
    }
    return $path
}

proc read_text {path} {
    set channel [open $path r]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# kit views
set lef_dir [file join $platform lef]
set lib_dir [file join $platform lib NLDM]
set tech_lef [require [file join $lef_dir asap7_tech_1x_201209.lef]]
set vts {L SL}
set cell_lefs {}
foreach vt $vts {
    lappend cell_lefs [require [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]]
}
set macros {fakeram_256x128 fakeram7_256x32}
set macro_lefs {}
set macro_libs {}
foreach macro $macros {
    lappend macro_lefs [require [file join $lef_dir $macro.lef]]
    lappend macro_libs [require [file join $lib_dir $macro.lib]]
}

# liberty by corner, LVT first so that flops and clock buffers default to it
set corner_names {slow SS fast FF typical TT}
foreach {role corner} $corner_names {
    set libs($role) {}
    foreach vt {LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
            lappend libs($role) [require [file join $lib_dir asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz]]
        }
        lappend libs($role) [require [file join $lib_dir asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]]
    }
}

# cell names of the chosen flavours
set lef_cells {}
foreach lef $cell_lefs {
    foreach {- name} [regexp -all -inline -line {^MACRO\s+(\S+)} [read_text $lef]] {
        lappend lef_cells $name
    }
}
set lib_cells {}
foreach lib $libs(slow) {
    foreach {- name} [regexp -all -inline -line {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} [read_text $lib]] {
        lappend lib_cells $name
    }
}
foreach name $lef_cells {
    if {$name ni $lib_cells && ![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        puts stderr "tech_setup: $name has a LEF view but no slow-corner Liberty"
        exit 1
    }
}

proc cells_matching {cells patterns} {
    set found {}
    foreach name $cells {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $name
                break
            }
        }
    }
    return [lsort -unique $found]
}

proc expect_cells {label cells} {
    if {![llength $cells]} {
        puts stderr "tech_setup: no kit cell for $label"
        exit 1
    }
    return $cells
}

# synthesis exclusions
# The kit's own list bars the fractional drives (pin access) and leaves scan
# and gating cells to later steps. DFFHQx4 is barred so that flops map to
# DFFHQNx1, which has a scan twin. No scan flop has an asynchronous reset, so
# DFFASRHQNx1 is barred too, and an asynchronous reset in the RTL stops
# synthesis instead of leaving a flop off the chains.
set dont_use_patterns {
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
    SDF*_ASAP7_75t_* ICG*_ASAP7_75t_*
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*
    DFFASRHQNx1_ASAP7_75t_*
    DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
}
set dont_use [expect_cells "synthesis exclusions" [cells_matching $lib_cells $dont_use_patterns]]

# clock tree, hold repair, fill, taps, ties
set cts_buffers [expect_cells "clock buffers" [cells_matching $lef_cells {
    BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
}]]
set cts_root_buffer BUFx16f_ASAP7_75t_L
set hold_buffers [expect_cells "hold buffers" [cells_matching $lef_cells {
    BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L
}]]
# FILLERxp5 is the only one-site filler, so it stays in the fill list even
# though synthesis bars the xp cells.
set fill_cells [expect_cells "fill cells" [cells_matching $lef_cells {
    DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L
    DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L
    FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
}]]
set tap_cell [expect_cells "tap cell" [cells_matching $lef_cells TAPCELL_ASAP7_75t_L]]
set tie_cells [expect_cells "tie cells" [cells_matching $lef_cells {TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L}]]

# scan replacement pairs, plain flop to its scan twin
set scan_pairs {}
foreach plain [cells_matching $lef_cells {DFFHQNx*_ASAP7_75t_L}] {
    lappend scan_pairs $plain SDFHx1_ASAP7_75t_L
}
expect_cells "scan flop" [cells_matching $lef_cells SDFHx1_ASAP7_75t_L]

# layer stack
# Signals stay on M2 to M7 and clocks on M4 to M7. M8 and M9 carry only the
# supply mesh. M1 is left to the cells' own pins.
set tech_text [read_text $tech_lef]
set routing_layers {}
set current ""
foreach line [split $tech_text "\n"] {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
        set current $name
        set body ""
    } elseif {$current ne "" && [regexp "^END\\s+$current\\y" $line]} {
        if {[regexp {TYPE\s+ROUTING} $body]} {
            regexp {DIRECTION\s+(\S+)} $body -> direction
            regexp {PITCH\s+([0-9.]+)} $body -> pitch
            regexp {\sWIDTH\s+([0-9.]+)} $body -> width
            lappend routing_layers [list $current [string tolower $direction] $pitch $width]
        }
        set current ""
    } elseif {$current ne ""} {
        append body $line "\n"
    }
}
set layer_names [lmap layer $routing_layers {lindex $layer 0}]
foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {$name ni $layer_names} {
        puts stderr "tech_setup: $name is not a routing layer of $tech_lef"
        exit 1
    }
}

# M7 reservation
# One third of the M7 tracks belong to the SoC's image buses: bands of 16
# adjacent tracks, repeated every 48 tracks from the die's west edge. Tracks
# 16 to 31 of each period are reserved, so every band has 16 free tracks on
# each side.
set m7 [lsearch -inline -index 0 $routing_layers M7]
lassign $m7 - m7_direction m7_pitch m7_width
if {$m7_direction ne "vertical"} {
    puts stderr "tech_setup: M7 is expected to be vertical"
    exit 1
}
set platform_tracks [read_text [require [file join $platform openRoad make_tracks.tcl]]]
if {![regexp -line {^make_tracks M7 -x_offset ([0-9.]+) -x_pitch ([0-9.]+)} $platform_tracks -> m7_offset m7_track_pitch]} {
    puts stderr "tech_setup: no M7 track definition in the platform"
    exit 1
}
if {$m7_track_pitch != $m7_pitch} {
    puts stderr "tech_setup: M7 track pitch $m7_track_pitch differs from the layer pitch $m7_pitch"
    exit 1
}

# outputs
set text ""
append text [list set tech_lef $tech_lef] "\n"
append text [list set cell_lefs $cell_lefs] "\n"
append text [list set macro_lefs $macro_lefs] "\n"
append text [list set macro_libs $macro_libs] "\n"
append text [list set macro_masters $macros] "\n"
foreach {role corner} $corner_names {
    append text [list set libs($role) $libs($role)] "\n"
}
write_text [file join $out files.tcl] $text

set text ""
append text [list set dont_use_cells $dont_use] "\n"
append text [list set cts_buffers $cts_buffers] "\n"
append text "set cts_root_buffer $cts_root_buffer\n"
append text [list set hold_buffers $hold_buffers] "\n"
append text [list set fill_cells $fill_cells] "\n"
append text "set tap_cell $tap_cell\n"
append text [list set tie_pins [lmap cell $tie_cells {expr {[string match TIEHI* $cell] ? "$cell/H" : "$cell/L"}}]] "\n"
append text [list set scan_pairs $scan_pairs] "\n"
write_text [file join $out cells.tcl] $text
write_text [file join $out dont_use.txt] "[join $dont_use]\n"

set text ""
append text "set signal_layers {M2 M3 M4 M5 M6 M7}\n"
append text "set clock_layers {M4 M5 M6 M7}\n"
append text "set supply_only_layers {M8 M9}\n"
append text "set pin_layer_horizontal M4\n"
append text "set pin_layer_vertical M5\n"
write_text [file join $out layers.tcl] $text

set text ""
append text "set m7_offset $m7_offset\n"
append text "set m7_pitch $m7_pitch\n"
append text "set m7_width $m7_width\n"
append text "set m7_band_period 48\n"
append text "set m7_band_first 16\n"
append text "set m7_band_tracks 16\n"
write_text [file join $out m7_bands.tcl] $text

write_text [file join $out tracks.tcl] $platform_tracks

# layer RC: the platform's values, with M8 and M9 given the extraction
# rules' resistance so that grid analysis can run, then the project's table
# fitted to OpenRCX on a routed block of this design, which overrides M2 to M7
# and the placement estimate
set rc_text [read_text [require [file join $platform setRC.tcl]]]
append rc_text "set_layer_rc -layer M8 -resistance 8.4E-03\n"
append rc_text "set_layer_rc -layer M9 -resistance 8.9E-03\n"
append rc_text [read_text [require [file join [file dirname [info script]] .. flow rc_table.tcl]]]
write_text [file join $out rc.tcl] $rc_text

puts "tech_setup: wrote $out ([llength $dont_use] excluded cells, [llength $libs(slow)] slow libraries)"
