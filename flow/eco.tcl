# Hold is judged at SS, TT and FF, as the sign-off judges it, so the ECO
# times all three corners: TT hold is not bounded by SS and FF, and with
# only those two loaded the ECO can leave a TT miss that it never sees.
set flow_corners {slow fast typical}
source flow/setup.tcl

# The ECO runs three times. Passes 1 and 2 repair with new and resized
# cells and route the whole block again: pass 1 starts from the routed
# block (6_route) and writes 6_eco1, pass 2 starts from that and writes
# 6_eco2.
# Pass 3 starts from 6_eco2 and writes 6_eco. It swaps threshold voltages
# on the extracted parasitics of the last route, which changes no wire,
# unless that route left a pin over the slew or capacitance limit or an
# endpoint failing hold: then it repairs and routes as passes 1 and 2 do.
# A pass that finds nothing to fix copies its input.
set eco_pass 1
if {[info exists ::env(ECO_PASS)] && $::env(ECO_PASS) ne ""} {
    set eco_pass $::env(ECO_PASS)
}
switch -- $eco_pass {
    1 {
        set eco_in 6_route
        set eco_out 6_eco1
    }
    2 {
        set eco_in 6_eco1
        set eco_out 6_eco2
    }
    3 {
        set eco_in 6_eco2
        set eco_out 6_eco
    }
    default {
        error "eco: ECO_PASS is '$eco_pass', not 1, 2 or 3"
    }
}
set tag 6_eco$eco_pass

read_db $flow_dir/$eco_in.odb
set ::clock_tree_built 1
finish_loading constraints/dorab_lsd.func.sdc
set_propagated_clock [all_clocks]
set_wire_rc -clock -layers {M5 M6}
limit_routing_layers

set block [ord::get_db_block]
set pass_start [clock seconds]

# spare cells
# Spare cells (spare_*) stay exactly as they are: the resizer may not touch
# them or their nets, the swaps and sizing below skip them, placement keeps
# them locked, and the pass stops if one has changed.
proc is_spare {db_inst} {
    return [string match spare_* [$db_inst getName]]
}
proc spare_state {} {
    global block
    set state {}
    foreach inst [$block getInsts] {
        if {[is_spare $inst]} {
            dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
    }
    return $state
}
proc check_spares {before} {
    set after [spare_state]
    foreach name [dict keys $before] {
        if {![dict exists $after $name]} {
            error "eco: spare cell $name was removed"
        }
        if {[dict get $after $name] ne [dict get $before $name]} {
            error "eco: spare cell $name changed from [dict get $before $name] to [dict get $after $name]"
        }
    }
}
set spares [spare_state]
# The resizer's dont_touch is kept in the database. The pass marks every
# spare cell and spare net dont_touch for its own edits, and each database
# that it writes carries the flags that they had when the pass began: the
# gates and ties dont_touch, the flops and the tie nets not, so that a
# change can rewire a flop (doc/floorplan.rst, Spare cells).
set spare_flags {}
foreach inst [$block getInsts] {
    if {[is_spare $inst]} {
        dict set spare_flags inst [$inst getName] [$inst isDoNotTouch]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set spare_flags net [$net getName] [$net isDoNotTouch]
            }
        }
    }
}
proc protect_spares {} {
    global spares
    if {[dict size $spares]} {
        set spare_cells [get_cells spare_*]
        set_dont_touch $spare_cells
        set spare_nets [get_nets -quiet -of_objects $spare_cells]
        if {[llength $spare_nets]} {
            set_dont_touch $spare_nets
        }
    }
}
proc write_block {file} {
    global block spare_flags
    if {[dict exists $spare_flags inst]} {
        dict for {name flag} [dict get $spare_flags inst] {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "eco: spare cell $name was removed"
            }
            $inst setDoNotTouch $flag
        }
    }
    if {[dict exists $spare_flags net]} {
        dict for {name flag} [dict get $spare_flags net] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "eco: spare net $name was removed"
            }
            $net setDoNotTouch $flag
        }
    }
    write_db $file
    protect_spares
}
protect_spares

proc slack {corner side} {
    return [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $side]}]
}

# The routing stage, or the pass before, extracted the block before this
# session, because extraction drops the router's patches from a database
# that is then written.
foreach corner $flow_corners {
    read_spef -corner $corner $flow_dir/$eco_in.spef
}

# The port budgets refer to a register near the mean clock arrival, which
# the constraints' helper measures when the SDC is read. Read before the
# parasitics, it picked a register whose extracted arrival at the fast
# corner is 11.1 ps later than that of the register the sign-off picks, so
# the flow's hold slack on the paths from input ports was 11.1 ps better:
# on the ECO's result of signoff-08, +7.2 ps in a session of this kind
# against -4.0 ps in the sign-off, from scan_in[0] to a chain-table scan
# input at the fast corner. The SDC is read again on the extracted
# parasitics, as the sign-off reads it; then this session gives -3.8 ps.
proc measure_port_budgets {} {
    read_sdc constraints/dorab_lsd.func.sdc
    set_propagated_clock [all_clocks]
}
measure_port_budgets

proc hold_worst {} {
    return [expr {min([slack slow min], [slack fast min], [slack typical min])}]
}
proc state {label} {
    set line [format "%s: setup WNS %.1f ps at slow, hold WNS %.1f ps (slow %.1f, fast %.1f, typical %.1f), %d slew and %d capacitance violations" $label \
        [slack slow max] [hold_worst] [slack slow min] [slack fast min] [slack typical min] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    puts $line
    return $line
}

set report [open $report_dir/6_eco.rpt [expr {$eco_pass == 1 ? "w" : "a"}]]
puts $report "ECO pass $eco_pass on $eco_in, spare cells [dict size $spares]"
puts $report [state before]

# pins over a slew target, and pins over their capacitance limit
proc over_limits {transition} {
    set_max_transition $transition [current_design]
    set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    set_max_transition 250 [current_design]
    return $count
}
proc hold_fails {} {
    return [expr {[hold_worst] < 0.0}]
}
# Pass 3 repairs with new cells and routes only when pass 2's route left a
# limit or hold unmet, which no later pass would see otherwise: on
# signoff-08 pass 2's route left five pins at 253 to 263 ps and pass 3,
# swaps only, kept them.
set physical_pass [expr {$eco_pass < 3 || [over_limits 250] > 0 || [hold_fails]}]
if {[slack slow max] >= 0.0 && [hold_worst] >= 0.0
        && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} {
    puts $report "nothing to fix, $eco_out.odb is a copy of $eco_in.odb"
    close $report
    file copy -force $flow_dir/$eco_in.odb $flow_dir/$eco_out.odb
    file copy -force $flow_dir/$eco_in.spef $flow_dir/$eco_out.spef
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
# a path failing hold at any of the three corners, beyond the hold slack before the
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
        if {[dict exists $cells $name] || [[$db_inst getMaster] isBlock] || [is_spare $db_inst]} {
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

# A pass that routes after its edits swaps and sizes to a 5 ps setup
# margin for the route; pass 3, when it only swaps, works on the
# last extraction, which stays exact, to 0 ps.
set setup_margin [expr {$physical_pass ? 5.0 : 0.0}]
set hold_floor [expr {min(0.0, [hold_worst])}]
set swapped {}
set frozen {}
for {set pass 1} {$pass <= 30} {incr pass} {
    set paths [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin -group_path_count 100000 -endpoint_path_count 1]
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
    foreach corner $flow_corners {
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
    puts $report [format "vt swap pass %d: %d endpoints within the setup margin, %d cells to SLVT, %d back to LVT for hold, SLVT %d of %d cells; setup WNS %.1f ps" \
        $pass [llength $paths] $batch $reverted $slvt_count $cell_count [slack slow max]]
    flush $report
    if {$batch == 0} {
        break
    }
}
puts $report [state "after the swap"]
set setup_swap [slack slow max]
write_block $flow_dir/${tag}_swap.odb

# hold, slew and capacitance repair
# Hold is repaired with new cells, on the extracted parasitics of the
# routed block. Nets that the repair makes are timed on a wire-load
# estimate (EST-0027) until they are routed, so the pass extracts the
# block again after its route, and the next pass works on that extraction.
# Setup is not repaired with new cells: buffering on the wire-load
# estimate left setup worse (signoff-02). Pass 3 swaps threshold voltages
# on the last extraction instead.
#
# Slew and capacitance are repaired by sizing up the driver of each net
# with a pin over the limit, one drive step a round, to the same threshold
# voltage, inside the incremental global route, so that the router sees
# the new outlines and pin shapes. Sizing targets 225 ps, 10% inside the
# constraints' 250 ps, for the driver's move and reroute. eco-02 sized 178
# drivers before the incremental session began and left the detailed
# router with 4,062 violations.
proc limit_violators {kind} {
    global report_dir tag
    set file $report_dir/${tag}_$kind.rpt
    report_check_types -$kind -violators -digits 1 > $file
    set channel [open $file r]
    set text [read $channel]
    close $channel
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        } elseif {[string match *VIOLATED* $line]} {
            error "eco: unparsed line in $file: $line"
        }
    }
    return $pins
}
# a pin by its full name; a port or an unknown name gives ""
proc exact_pin {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        return ""
    }
    return $pin
}
# The clock tree gets no new cells here. With slew buffers at 225 ps, the
# first whole run of this ECO put BUFx4f cells on the outputs of two
# chain-table clock gates (224 to 250 ps), and the shifted branches failed
# hold by 20.3 ps after the route (signoff-06): a new net is timed on a
# wire-load estimate until it is routed. A clock net over the limit has
# its driver sized up instead, which makes no new net, so the hold repair
# that follows in the same pass times the moved branch on its extracted
# wires. The tree stage can leave a clock gate far from the root buffer
# of its subtree: on the routed block of 9f9c016, an ICGx1 drove 59 um of
# wire into a BUFx16f, and that net's pins were at 260 and 263 ps.
proc is_clock_net {net} {
    set db_net [sta::sta_to_db_net $net]
    return [expr {$db_net ne "NULL" && $db_net ne "" && [$db_net getSigType] eq "CLOCK"}]
}
proc violator_drivers {} {
    set drivers {}
    foreach kind {max_slew max_capacitance} {
        foreach name [limit_violators $kind] {
            set pin [exact_pin $name]
            if {$pin eq ""} {
                continue
            }
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} {
                continue
            }
            foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
                set db_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
                if {$db_inst ne "NULL" && ![[$db_inst getMaster] isBlock] && ![is_spare $db_inst]} {
                    dict set drivers [$db_inst getName] $db_inst
                }
            }
        }
    }
    return [dict values $drivers]
}
# the next larger cell of the same function and threshold voltage. The
# clock gates (ICG*) are excluded from synthesis and the resizer's choice,
# since the RTL instantiates them, but a gate that is there may be sized.
proc stronger {db_inst} {
    global dont_use_cells
    set name [[$db_inst getMaster] getName]
    if {![regexp {^(.*?)x[0-9p]+f?_ASAP7_75t_(L|SL)$} $name -> base vt]} {
        return ""
    }
    set current [lindex [get_lib_cells */$name] 0]
    set area [get_property $current area]
    set best ""
    foreach cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_$vt] {
        set cell_name [get_name $cell]
        if {($cell_name in $dont_use_cells && $base ne "ICG") || ![sta::equiv_cells $current $cell]} {
            continue
        }
        set cell_area [get_property $cell area]
        if {$cell_area > $area + 1e-6 && ($best eq "" || $cell_area < [lindex $best 1])} {
            set best [list $cell_name $cell_area]
        }
    }
    return [lindex $best 0]
}
proc size_for_limits {report} {
    global eco_pass
    set_max_transition 225 [current_design]
    set sized {}
    for {set round 1} {$round <= 4} {incr round} {
        set drivers [violator_drivers]
        if {![llength $drivers]} {
            break
        }
        set count 0
        foreach db_inst $drivers {
            set twin [stronger $db_inst]
            if {$twin ne ""} {
                $db_inst swapMaster [[ord::get_db] findMaster $twin]
                dict set sized [$db_inst getName] $twin
                incr count
            }
        }
        puts $report [format "slew sizing round %d: %d drivers over 225 ps or their capacitance limit, %d sized up" \
            $round [llength $drivers] $count]
        flush $report
        if {$count == 0} {
            break
        }
    }
    # What sizing left over 225 ps gets a BUFx4f. Where the driver's own
    # output is over it and the driver is already the largest of its kind
    # (or a scan flop, which keeps its size), the buffer goes beside it and
    # takes over the whole net. Where only far loads are over it, the
    # wire's resistance is the cause, and the buffer goes halfway between
    # the driver and those loads and drives them alone. With buffers only
    # over 250 ps, nets left between 225 and 250 ps rose by up to 16 ps in
    # the route after the pass, from the larger loads of the sized cells,
    # and 8 pins were over the limit (eco-04).
    set violating [limit_violators max_slew]
    set_max_transition 250 [current_design]
    set over {}
    set far_loads {}
    foreach name $violating {
        set pin [exact_pin $name]
        if {$pin eq ""} {
            continue
        }
        set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"]
        if {[llength $driver] != 1} {
            continue
        }
        set driver_name [get_full_name $driver]
        dict set over $driver_name 1
        if {$driver_name ne $name} {
            dict lappend far_loads $driver_name $pin
        }
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set buffered 0
    set beside 0
    foreach driver_name [dict keys $over] {
        set driver [exact_pin $driver_name]
        set db_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        if {$db_inst eq "NULL" || [[$db_inst getMaster] isBlock] || [is_spare $db_inst]} {
            continue
        }
        set net [get_nets -of_objects $driver]
        if {[is_clock_net $net]} {
            continue
        }
        lassign [$db_inst getLocation] x y
        if {$driver_name in $violating || ![dict exists $far_loads $driver_name]} {
            if {[stronger $db_inst] ne ""} {
                continue
            }
            incr buffered
            incr beside
            insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -net $net \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name eco${eco_pass}_slew_$buffered -net_name eco${eco_pass}_slew_net_$buffered
        } else {
            set far [dict get $far_loads $driver_name]
            set far_x 0.0
            set far_y 0.0
            foreach load $far {
                lassign [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] load_x load_y
                set far_x [expr {$far_x + $load_x}]
                set far_y [expr {$far_y + $load_y}]
            }
            set count [llength $far]
            incr buffered
            insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -load_pins $far \
                -location [list [expr {0.5 * ($x + $far_x / $count) / $dbu}] [expr {0.5 * ($y + $far_y / $count) / $dbu}]] \
                -buffer_name eco${eco_pass}_slew_$buffered -net_name eco${eco_pass}_slew_net_$buffered
        }
    }
    puts $report "slew buffers: $buffered, of them $beside beside a driver that has no larger size"
    return [expr {[dict size $sized] + $buffered}]
}

# setup by sizing
# A path that still fails setup after the swap, or lies within the margin,
# has no LVT cell left on it. On the worst path to each such endpoint the
# data-path cell with the longest delay that has a larger size of the same
# function and threshold voltage takes it, one step a round. The nets keep
# their extracted wires, so the timing after sizing is exact until the
# cells move and their nets are routed. A round that makes the worst
# slack worse is undone and ends the sizing. Signoff-05's first pass lost
# 8.5 ps of setup to its reroute and a slew buffer on three paths that had
# no LVT cell left (eco-04).
proc pin_arrival {pin} {
    return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}
# The data-path cells of a path with their delays, longest first. A path
# lists its pins from the endpoint back, so a cell's output pin comes just
# before its input pin. The delay is taken from the worst arrivals at the
# two pins. The path is read out before any arrival is asked for, since
# that updates the timing and frees the path.
proc path_cells_by_delay {path_end} {
    set data {}
    foreach db_inst [data_cells $path_end] {
        dict set data [$db_inst getName] $db_inst
    }
    set pairs {}
    set out_pin ""
    foreach pin [[$path_end path] pins] {
        if {[$pin is_top_level_port]} {
            set out_pin ""
            continue
        }
        if {[$pin is_driver]} {
            set out_pin $pin
        } elseif {[$pin is_load] && $out_pin ne "" && [$out_pin instance] eq [$pin instance]} {
            set db_inst [sta::sta_to_db_inst [$pin instance]]
            if {$db_inst ne "NULL" && $db_inst ne "" && [dict exists $data [$db_inst getName]]} {
                lappend pairs [list $db_inst $pin $out_pin]
            }
            set out_pin ""
        }
    }
    return $pairs
}
proc endpoint_slack {pin} {
    return [get_property $pin slack_max]
}
proc size_for_setup {report margin} {
    set sized {}
    for {set round 1} {$round <= 8} {incr round} {
        set paths [find_timing_paths -path_delay max -corner slow -slack_max $margin -group_path_count 1000 -endpoint_path_count 1]
        if {![llength $paths]} {
            break
        }
        set work {}
        foreach path_end $paths {
            lappend work [list [$path_end pin] [path_cells_by_delay $path_end]]
        }
        unset paths
        # Each endpoint in turn: its cells longest delay first, each sized
        # up on trial and kept only when the endpoint gains and the worst
        # slack of the block does not drop.
        set count 0
        foreach item $work {
            lassign $item endpoint pairs
            set candidates {}
            foreach pair $pairs {
                lassign $pair db_inst in_pin out_pin
                if {[[$db_inst getMaster] isSequential] || [dict exists $sized [$db_inst getName]]} {
                    continue
                }
                lappend candidates [list [expr {[pin_arrival $out_pin] - [pin_arrival $in_pin]}] $db_inst]
            }
            set tried 0
            foreach candidate [lsort -real -decreasing -index 0 $candidates] {
                set db_inst [lindex $candidate 1]
                set twin [stronger $db_inst]
                if {$twin eq ""} {
                    continue
                }
                if {[incr tried] > 3} {
                    break
                }
                set master [[$db_inst getMaster] getName]
                set endpoint_before [endpoint_slack $endpoint]
                set worst_before [slack slow max]
                $db_inst swapMaster [[ord::get_db] findMaster $twin]
                if {[endpoint_slack $endpoint] > $endpoint_before + 0.1 && [slack slow max] >= $worst_before - 0.01} {
                    dict set sized [$db_inst getName] 1
                    incr count
                    break
                }
                $db_inst swapMaster [[ord::get_db] findMaster $master]
            }
        }
        puts $report [format "setup sizing round %d: %d endpoints within %.0f ps, %d cells sized up; setup WNS %.1f ps" \
            $round [llength $work] $margin $count [slack slow max]]
        flush $report
        if {!$count} {
            break
        }
    }
    return [dict size $sized]
}

# Passes 1 and 2 repair hold, slew and capacitance, and so does pass 3
# when pass 2's route left one of them unmet. A pass that routes sizes
# for every pin over the 225 ps target, not only for those over the 250 ps
# limit, because a route can move nets that the pass did not change. On
# signoff-08, pass 2 routed the whole block for hold with no pin over
# 250 ps and so sized nothing, and net _20251_, whose far loads were at
# 234.6 to 244.2 ps, came out of its route at 253.4 to 263.1 ps.
set electrical [expr {[over_limits 225] > 0}]
set physical [expr {$physical_pass && ([slack slow max] < 0.0 || [hold_fails] || [over_limits 250] > 0)}]
if {$physical} {
    # fill
    # A filled block has its fill and decap cells removed before the edits,
    # so that new and resized cells find free sites, and fill goes back in
    # after the route. The swapped database keeps its fill.
    set fill_removed 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            incr fill_removed
        }
    }
    if {$fill_removed} {
        remove_fillers
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
                error "eco: [$inst getName] is still in the block after remove_fillers"
            }
        }
    }
    puts $report "fill and decap cells removed: $fill_removed"

    # The incremental route takes the global-route stage's layer
    # adjustments and resistance-aware assignment, so that the nets of
    # new and resized cells get guides of the same kind as the rest. Plain,
    # it put the sized drivers' nets on M2 and M3 (signoff-04: a BUFx4's
    # net went from 35.6 to 48.1 fF and its loads to 457 ps).
    set_global_routing_layer_adjustment M2 0.50
    set_global_routing_layer_adjustment M3 0.40
    set_global_routing_layer_adjustment M4-M7 0.20
    global_route -start_incremental
    set sized 0
    if {$electrical} {
        set sized [size_for_limits $report]
        puts $report [state "after sizing $sized drivers"]
    }
    set setup_sized [size_for_setup $report $setup_margin]
    puts $report [state "after sizing $setup_sized cells for setup"]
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
                -buffer_name eco${eco_pass}_hold_$added -net_name eco${eco_pass}_hold_net_$added
        }
    }

    # placement of new and resized cells
    # Unchanged cells are locked, so that only the new and resized ones move.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {([is_spare $inst] || ([dict exists $masters $name] && [dict get $masters $name] eq [footprint $inst]))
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
    global_route -end_incremental -resistance_aware -congestion_report_file $report_dir/${tag}_congestion.rpt

    # wires
    # Every signal wire is removed and the whole block is routed again from
    # the global route's guides, as in the routing stage. The guides of
    # nets that the edits did not touch are those that the routing stage
    # followed. Routes of the whole block converged in 7 to 9 router passes
    # in every ECO pass from signoff-06 to signoff-09. Routes in place,
    # among the kept wires of unchanged nets, have stopped with DRT-1231
    # on a pin beside the edits (eco-01, signoff-05), and a failed route
    # cannot be retried in the same session: a second detailed route there
    # stays stuck even on a fresh route of every net (eco-07). A net counts
    # as changed when a pin was added to it or taken from it, or when one
    # of its cells is new, resized or moved; the changed nets are listed
    # for the record.
    set changed_nets {}
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        set name [$net getName]
        set changed [expr {![dict exists $connections $name] || [dict get $connections $name] ne [pins_of $net]}]
        if {!$changed} {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set inst_name [$inst getName]
                if {![dict exists $masters $inst_name] || [dict get $masters $inst_name] ne [footprint $inst]} {
                    set changed 1
                    break
                }
            }
        }
        if {$changed} {
            lappend changed_nets $name
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr unrouted
        }
    }
    set channel [open $report_dir/${tag}_changed_nets.rpt w]
    puts $channel [join [lsort $changed_nets] "\n"]
    close $channel
    puts $report "nets with changed pins or on new, resized or moved cells [llength $changed_nets]; wires removed from $unrouted nets for the route of the whole block"
    flush $report
    write_block $flow_dir/${tag}_placed.odb

    # detailed route of the whole block
    set route_start [clock seconds]
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report_dir/${tag}_drc.rpt -drc_report_iter_step 5 -verbose 1 -droute_end_iter 30} message]
    set router_text [utl::teeStringEnd]
    set route_minutes [expr {([clock seconds] - $route_start) / 60.0}]
    set counts {}
    foreach line [split $router_text "\n"] {
        if {[regexp {DRT-0199\]\s+Number of violations = ([0-9]+)} $line -> count]} {
            lappend counts $count
        }
    }
    if {$failed} {
        set reason "the detailed route stopped after [llength $counts] passes ([join $counts " "]): $message"
    } else {
        puts $report [format "detailed route: %d passes, violations %s, %.1f min" [llength $counts] [join $counts " "] $route_minutes]
        set reason ""
        if {[detailed_route_num_drvs] != 0} {
            set reason "the router left [detailed_route_num_drvs] violations (see ${tag}_drc.rpt)"
        } elseif {![design_is_routed]} {
            set reason "nets are left unrouted"
        }
    }
    flush $report

    # A pass keeps its new cells only when the router finishes without
    # violations and every net is routed. Otherwise the swapped database,
    # whose wires are the pass's input, stands as the pass's result.
    if {$reason ne ""} {
        write_block $flow_dir/${tag}_routed.odb
        puts $report "$reason: $eco_out.odb is the swapped database ${tag}_swap.odb with the SPEF of $eco_in"
        file copy -force $flow_dir/${tag}_swap.odb $flow_dir/$eco_out.odb
        file copy -force $flow_dir/$eco_in.spef $flow_dir/$eco_out.spef
    } else {
        set antenna_nets [check_antennas -report_file $report_dir/${tag}_antenna.rpt]
        # fill back
        # As in the final stage, each fill cell is taken in every threshold
        # flavour that the block uses, because the placer fills a gap only
        # with cells of its neighbours' implant.
        if {$fill_removed} {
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
                    if {[[ord::get_db] findMaster $name] ne "NULL" && $name ni $fill_masters} {
                        lappend fill_masters $name
                    }
                }
            }
            filler_placement $fill_masters
            check_placement -verbose
            global_connect
        }
        check_spares $spares
        write_block $flow_dir/${tag}_routed.odb

        # state after the pass
        # Extraction drops the router's patches from the database in
        # memory, so it runs only after the database is written.
        set platform_dir [file dirname [file dirname $tech_lef]]
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $flow_dir/${tag}_routed.spef
        foreach corner $flow_corners {
            read_spef -corner $corner $flow_dir/${tag}_routed.spef
        }
        measure_port_budgets
        set changed 0
        set new_cells 0
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
                continue
            }
            if {![dict exists $masters $name]} {
                incr new_cells
            } elseif {[dict get $masters $name] ne [footprint $inst]} {
                incr changed
            }
        }
        puts $report "cells swapped to SLVT [dict size $swapped], sized up for slew or capacitance $sized, sized up for setup $setup_sized, added (hold and slew buffers) $new_cells, moved or resized $changed, antenna nets $antenna_nets"
        puts $report [state "after the route"]
        file copy -force $flow_dir/${tag}_routed.odb $flow_dir/$eco_out.odb
        file copy -force $flow_dir/${tag}_routed.spef $flow_dir/$eco_out.spef
    }
} else {
    # no new cell: the swapped database is the result and its wires and
    # parasitics are its input's
    puts $report "no repair with new cells: $eco_out.odb is the swapped database"
    file copy -force $flow_dir/${tag}_swap.odb $flow_dir/$eco_out.odb
    file copy -force $flow_dir/$eco_in.spef $flow_dir/$eco_out.spef
}
check_spares $spares
puts $report [format "pass time %.1f min" [expr {([clock seconds] - $pass_start) / 60.0}]]
close $report
