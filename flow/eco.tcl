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
if {[slack slow max] >= 0.0 && [slack slow min] >= 0.0 && [slack fast min] >= 0.0
        && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} {
    puts $report "nothing to fix, 6_eco.odb is a copy of 6_route.odb"
    close $report
    file copy -force $flow_dir/6_route.odb $flow_dir/6_eco.odb
    puts "nothing to fix"
    exit
}

# state before the edits
# A cell is kept by its outline (its master's name without the threshold
# voltage) and its location, so that a swap between LVT and SLVT counts as
# no change of placement or wiring.
proc footprint {inst} {
    return [list [regsub {_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] {}] [$inst getLocation]]
}
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [footprint $inst]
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

# setup by threshold-voltage swap
# The LVT and SLVT cells of the kit have the same outline and the same pin
# shapes and differ only in their threshold-voltage layers, so swapping a
# cell between them changes neither placement nor wires, and the extracted
# parasitics stay exact. Each pass takes the worst path to every endpoint
# that fails setup at the slow corner and swaps the LVT cells of its data
# path to SLVT, worst paths first, while the SLVT share stays under 30% of
# the cells (the specification allows 35%). A swapped cell that shows up on
# a path failing hold at either corner, beyond the hold slack before the
# ECO, goes back to LVT and is not swapped again.
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[$inst getMaster] ne "NULL" && ![[$inst getMaster] isBlock]
            && ![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        incr cell_count
        if {[string match *_ASAP7_75t_SL $name]} {
            incr slvt_count
        }
    }
}
set slvt_limit [expr {int(0.30 * $cell_count)}]

proc vt_twin {master_name from to} {
    global dont_use_cells
    if {![regsub "_ASAP7_75t_${from}\$" $master_name "_ASAP7_75t_${to}" twin]} {
        return ""
    }
    # The scan flops are kept from synthesis by the exclusion list, but a
    # scan flop may take its own twin.
    if {($twin in $dont_use_cells && ![string match SDFH* $twin]) || [get_lib_cells -quiet */$twin] eq ""} {
        return ""
    }
    return $twin
}

# cells of a path's data part: the clock tree's buffers and gates stay as
# they are
proc data_cells {path_end} {
    set cells {}
    foreach pin [[$path_end path] pins] {
        set inst [$pin instance]
        if {$inst eq "NULL"} {
            continue
        }
        set db_inst [sta::sta_to_db_inst $inst]
        if {$db_inst eq "NULL" || $db_inst eq ""} {
            continue
        }
        set name [$db_inst getName]
        if {[dict exists $cells $name] || [[$db_inst getMaster] isBlock]} {
            continue
        }
        set clock_cell 0
        foreach iterm [$db_inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set clock_cell 1
            }
        }
        if {!$clock_cell && ![string match ICG* [[$db_inst getMaster] getName]]} {
            dict set cells $name $db_inst
        }
    }
    return [dict values $cells]
}

proc swap_vt {db_inst to} {
    set twin [vt_twin [[$db_inst getMaster] getName] [expr {$to eq "SL" ? "L" : "SL"}] $to]
    if {$twin eq ""} {
        return 0
    }
    $db_inst swapMaster [[ord::get_db] findMaster $twin]
    return 1
}

set hold_floor [expr {min(0.0, [slack slow min], [slack fast min])}]
set swapped {}
set frozen {}
for {set pass 1} {$pass <= 30} {incr pass} {
    set paths [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $paths]} {
        break
    }
    set batch 0
    foreach path_end $paths {
        foreach db_inst [data_cells $path_end] {
            set name [$db_inst getName]
            if {$slvt_count >= $slvt_limit || [dict exists $frozen $name] || [dict exists $swapped $name]} {
                continue
            }
            if {[swap_vt $db_inst SL]} {
                dict set swapped $name $db_inst
                incr slvt_count
                incr batch
            }
        }
    }
    set reverted 0
    foreach corner {slow fast} {
        foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max [expr {$hold_floor - 0.01}] -group_path_count 100000 -endpoint_path_count 1] {
            foreach db_inst [data_cells $path_end] {
                set name [$db_inst getName]
                if {[dict exists $swapped $name]} {
                    swap_vt $db_inst L
                    dict unset swapped $name
                    dict set frozen $name 1
                    incr slvt_count -1
                    incr reverted
                }
            }
        }
    }
    puts $report [format "vt swap pass %d: %d endpoints failing setup, %d cells to SLVT, %d back to LVT for hold, SLVT %d of %d cells; setup WNS %.1f ps" \
        $pass [llength $paths] $batch $reverted $slvt_count $cell_count [slack slow max]]
    flush $report
    if {$batch == 0} {
        break
    }
}
puts $report [state "after the swap"]
set setup_swap [slack slow max]
write_db $flow_dir/6_eco_swap.odb

# hold repair
# Hold is repaired with new cells, on the extracted parasitics of the
# routed block. Nets that the repair makes are timed on a wire-load
# estimate (EST-0027) until they are routed, so the stage extracts the
# block again at its end and keeps the swapped database when setup came
# out worse, or when the router cannot finish without violations. Setup is
# not repaired this way: buffering on the wire-load estimate left setup
# worse (signoff-02). Slew is not repaired here: drivers sized up before
# the incremental global route left the detailed router with 4,062
# violations after 64 passes (eco-02).
set physical [expr {[slack slow min] < 0.0 || [slack fast min] < 0.0}]
if {$physical} {
    global_route -start_incremental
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
        if {[dict exists $masters $name] && [dict get $masters $name] eq [footprint $inst]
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
                if {![dict exists $masters $name] || [dict get $masters $name] ne [footprint $inst]} {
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
        set failed [catch {detailed_route -output_drc $report_dir/6_eco_drc.rpt -verbose 1 -droute_end_iter 30} message]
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
    write_db $flow_dir/6_eco_routed.odb

    # The new cells are kept only when the router finishes without
    # violations and they leave setup no worse than the swap alone did;
    # otherwise the swapped database, whose wires are the routed block's,
    # stands as the ECO's result, and the report says so.
    if {$violations || ![design_is_routed]} {
        puts $report "the router left $violations violations (see 6_eco_drc.rpt) or unrouted nets after the repair with new cells: 6_eco.odb is the swapped database 6_eco_swap.odb"
        file copy -force $flow_dir/6_eco_swap.odb $flow_dir/6_eco.odb
        file copy -force $flow_dir/6_route.spef $flow_dir/6_eco.spef
    } else {
        # state after the ECO
        # Extraction drops the router's patches from the database in
        # memory, so it runs only after the database is written.
        set platform_dir [file dirname [file dirname $tech_lef]]
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $flow_dir/6_eco_routed.spef
        foreach corner $flow_corners {
            read_spef -corner $corner $flow_dir/6_eco_routed.spef
        }
        set changed 0
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![dict exists $masters $name] || [dict get $masters $name] ne [footprint $inst]} {
                incr changed
            }
        }
        puts $report "cells new, resized or moved $changed, nets rerouted $rerouted"
        puts $report [state after]
        set setup_after [slack slow max]
        if {$setup_after < $setup_swap - 1.0} {
            puts $report [format "setup after the repair with new cells (%.1f ps) is worse than after the swap (%.1f ps): 6_eco.odb is the swapped database 6_eco_swap.odb" \
                $setup_after $setup_swap]
            file copy -force $flow_dir/6_eco_swap.odb $flow_dir/6_eco.odb
            file copy -force $flow_dir/6_route.spef $flow_dir/6_eco.spef
        } else {
            file copy -force $flow_dir/6_eco_routed.odb $flow_dir/6_eco.odb
            file copy -force $flow_dir/6_eco_routed.spef $flow_dir/6_eco.spef
        }
    }
} else {
    # no new cell: the swapped database is the result and its wires and
    # parasitics are the routed block's
    puts $report "no repair with new cells needed: 6_eco.odb is the swapped database"
    file copy -force $flow_dir/6_eco_swap.odb $flow_dir/6_eco.odb
    file copy -force $flow_dir/6_route.spef $flow_dir/6_eco.spef
}
close $report
