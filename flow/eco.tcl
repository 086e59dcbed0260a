set flow_corners {slow fast}
source flow/setup.tcl

read_db $flow_dir/6_route.odb
set ::clock_tree_built 1
finish_loading constraints/dorab_lsd.func.sdc
set_propagated_clock [all_clocks]
set_wire_rc -clock -layers {M5 M6}
limit_routing_layers

set block [ord::get_db_block]

proc slack {corner side} {
    return [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $side]}]
}

# The routing stage extracted the block before this session, because
# extraction drops the router's patches from a database that is then
# written.
foreach corner $flow_corners {
    read_spef -corner $corner $flow_dir/6_route.spef
}

proc state {label} {
    set line [format "%s: setup WNS %.1f ps at slow, hold WNS %.1f ps, %d slew and %d capacitance violations" $label \
        [slack slow max] [expr {min([slack slow min], [slack fast min])}] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    puts $line
    return $line
}

set report [open $report_dir/6_eco.rpt w]
puts $report [state before]
set setup_before [slack slow max]
if {[slack slow max] >= 0.0 && [slack slow min] >= 0.0 && [slack fast min] >= 0.0
        && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} {
    puts $report "nothing to fix, 6_eco.odb is a copy of 6_route.odb"
    close $report
    file copy -force $flow_dir/6_route.odb $flow_dir/6_eco.odb
    puts "nothing to fix"
    exit
}

# state before the edits
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [list [$inst getMaster] [$inst getLocation]]
}
proc pins_of {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set connections {}
foreach net [$block getNets] {
    dict set connections [$net getName] [pins_of $net]
}

# repair
# Slew and capacitance first, then setup, then hold, each on the extracted
# parasitics of the routed block. Endpoints that hold repair leaves get a
# buffer of their own in front of the pin. Nets that the repair makes are
# timed on a wire-load estimate (EST-0027) until they are routed, so the
# stage extracts the block again at its end and keeps the routed database
# when setup came out worse. Sizing alone was tried and stopped: inside the
# incremental global route with RSZ-0074, before it with signal 11 in the
# global router's callback (runs/route-05-loss.rst).
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 5
set hold_buffer [lindex $hold_buffers 0]
set added 0
for {set round 0} {$round < 2} {incr round} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
        lappend pins [get_property $path endpoint]
    }
    if {![llength $pins]} {
        break
    }
    foreach pin $pins {
        incr added
        insert_buffer -buffer_cell $hold_buffer -load_pins $pin \
            -buffer_name eco_hold_$added -net_name eco_hold_net_$added
    }
}

# placement of new and resized cells
# Unchanged cells are locked, so that only the new and resized ones move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [lindex [dict get $masters $name] 0] eq [$inst getMaster]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of touched nets
set rerouted 0
foreach net [$block getNets] {
    set name [$net getName]
    set touched [expr {![dict exists $connections $name] || [dict get $connections $name] ne [pins_of $net]}]
    if {!$touched} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set name [$inst getName]
            if {![dict exists $masters $name] || [dict get $masters $name] ne [list [$inst getMaster] [$inst getLocation]]} {
                set touched 1
                break
            }
        }
    }
    if {$touched && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "wires removed from $rerouted nets"
global_route -end_incremental -congestion_report_file $report_dir/6_eco_congestion.rpt
write_db $flow_dir/6_eco_placed.odb

# detailed route
# The router can stop with DRT-1231 on a pin of a cell beside the edits
# whose own nets were left routed. The wires of every net on such a cell
# are then removed too, and the route is run again. The router's messages
# are taken from a copy of its output, because the log file is written
# only when the session ends.
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report_dir/6_eco_drc.rpt -verbose 1} message]
    set router_text [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    if {$attempt >= 4 || ![string match *DRT-1231* $message]} {
        error $message
    }
    set cells {}
    foreach line [split $router_text "\n"] {
        if {[regexp {DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} $line -> cell]} {
            dict set cells $cell 1
        }
    }
    if {![dict size $cells]} {
        error "$message, and the router's output names no pin"
    }
    global_route -start_incremental
    foreach cell [dict keys $cells] {
        set inst [$block findInst $cell]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $cell]]
        }
        if {$inst eq "NULL"} {
            error "DRT-1231 names $cell, which is not in the block"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr rerouted
            }
        }
    }
    global_route -end_incremental
    puts "detailed route attempt $attempt stopped with DRT-1231, wires removed on [dict size $cells] cells"
}
set violations [detailed_route_num_drvs]
write_db $flow_dir/6_eco.odb
if {$violations} {
    error "ECO routing left $violations violations, see $report_dir/6_eco_drc.rpt"
}
if {![design_is_routed]} {
    error "nets are left unrouted after the ECO"
}

# state after the ECO
# Extraction drops the router's patches from the database in memory, so it
# runs only after the database is written.
set platform_dir [file dirname [file dirname $tech_lef]]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/6_eco.spef
foreach corner $flow_corners {
    read_spef -corner $corner $flow_dir/6_eco.spef
}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [list [$inst getMaster] [$inst getLocation]]} {
        incr changed
    }
}
puts $report "cells new, resized or moved $changed, nets rerouted $rerouted"
puts $report [state after]
set setup_after [slack slow max]

# An ECO that leaves setup worse than the routed block is not taken: the
# routed database and its parasitics stand as the ECO's result, and the
# report says so.
if {$setup_after < $setup_before} {
    puts $report [format "setup after the ECO (%.1f ps) is worse than before it (%.1f ps): 6_eco.odb is a copy of 6_route.odb" \
        $setup_after $setup_before]
    file copy -force $flow_dir/6_route.odb $flow_dir/6_eco.odb
    file copy -force $flow_dir/6_route.spef $flow_dir/6_eco.spef
}
close $report
