# A stage may set flow_corners before sourcing this file. Placement needs
# only the slow one.

set tech_dir build/tech
set flow_dir build/flow
set report_dir $flow_dir/reports
file mkdir $flow_dir $report_dir

foreach name {files cells layers m7_bands} {
    if {![file exists $tech_dir/$name.tcl]} {
        error "missing $tech_dir/$name.tcl, run make tech first"
    }
    source $tech_dir/$name.tcl
}

set threads 4
if {[info exists ::env(NUM_CORES)] && $::env(NUM_CORES) ne ""} {
    set threads $::env(NUM_CORES)
}
set_thread_count $threads

# libraries
suppress_message STA 1212
if {![info exists flow_corners]} {
    set flow_corners {slow}
}
if {[llength $flow_corners] > 1} {
    define_corners {*}$flow_corners
    foreach corner $flow_corners {
        foreach lib [concat $libs($corner) $macro_libs] {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib [concat $libs([lindex $flow_corners 0]) $macro_libs] {
        read_liberty $lib
    }
}

proc read_physical_views {} {
    global tech_lef cell_lefs macro_lefs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
}

proc finish_loading {sdc} {
    global tech_dir dont_use_cells
    read_sdc $sdc
    source $tech_dir/rc.tcl
    set_dont_use $dont_use_cells
}

proc limit_routing_layers {} {
    global signal_layers clock_layers
    set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end] \
        -clock [lindex $clock_layers 0]-[lindex $clock_layers end]
}

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
    return [ord::microns_to_dbu $microns]
}
