# chain-table net classes
# Shared by the global-route stage, scripts/fit_margins.tcl and
# scripts/stage_margins.tcl, so that the classes are the same wherever
# they are fitted, repaired against and judged.

# loop nets
# Signal nets of 20 um or more of global route on the worst data path to a
# chain-table register: the table's broadcast and match wires.
proc loop_nets {} {
    set block [ord::get_db_block]
    set found {}
    foreach path_end [find_timing_paths -to [get_pins u_chain_table.*/D] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set start [get_full_name [get_property $path_end startpoint]]
        foreach pin [[$path_end path] pins] {
            set net [$pin net]
            if {$net ne "NULL"} {
                set name [get_full_name $net]
                if {![dict exists $found $name]} {
                    set db_net [$block findNet $name]
                    if {$db_net ne "NULL" && [$db_net getSigType] eq "SIGNAL"
                        && [tcl::mathop::+ {*}[grt::route_layer_lengths $db_net]] >= [ord::microns_to_dbu 20.0]} {
                        dict set found $name $db_net
                    }
                }
            }
            if {[get_full_name $pin] eq $start} {
                break
            }
        }
    }
    return [dict values $found]
}

# gated clock subtrees
# The chain table's clock gates and every buffer and net below them down to
# the registers, without the tree's dummy loads.
proc gated_clock_subtrees {} {
    set block [ord::get_db_block]
    set cells {}
    set nets {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]] || ![regexp {^u_chain_table[./]} [$inst getName]]} {
            continue
        }
        lappend cells $inst
        set frontier [list [[$inst findITerm GCLK] getNet]]
        while {[llength $frontier]} {
            set net [lindex $frontier 0]
            set frontier [lrange $frontier 1 end]
            lappend nets $net
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                set master [[$load getMaster] getName]
                if {[string match BUF* $master] || [string match INV* $master]} {
                    set output [[$load findITerm Y] getNet]
                    if {$output ne "NULL"} {
                        lappend cells $load
                        lappend frontier $output
                    }
                }
            }
        }
    }
    if {![llength $cells]} {
        error "no chain-table clock gates"
    }
    return [list $cells $nets]
}

# Database names keep the escaped brackets of bus bits, which get_cells
# takes as a pattern and then matches nothing, so objects are looked up by
# their exact names.
proc sta_cells {insts} {
    set found {}
    foreach inst $insts {
        set cell [sta::find_instance [$inst getName]]
        if {$cell eq "NULL" || $cell eq ""} {
            error "no timing instance for [$inst getName]"
        }
        lappend found $cell
    }
    return $found
}

proc sta_nets {nets} {
    set found {}
    foreach net $nets {
        set timing_net [sta::find_net [$net getName]]
        if {$timing_net eq "NULL" || $timing_net eq ""} {
            error "no timing net for [$net getName]"
        }
        lappend found $timing_net
    }
    return $found
}

# class derates
# The late clock derates of flow/margins.tcl on the gated clock subtrees,
# for setup repair and its judgement only.
proc set_class_derates {} {
    global class_margin
    lassign [gated_clock_subtrees] clock_cells clock_nets
    set_timing_derate -clock -cell_delay -late $class_margin(clock_cell) [sta_cells $clock_cells]
    set_timing_derate -clock -net_delay -late $class_margin(clock_net) [sta_nets $clock_nets]
    puts [format "class derates: gated clock %d cells %.3f, %d nets %.3f" \
        [llength $clock_cells] $class_margin(clock_cell) [llength $clock_nets] $class_margin(clock_net)]
    return [list $clock_cells $clock_nets]
}

proc reset_class_derates {classes} {
    lassign $classes clock_cells clock_nets
    set_timing_derate -clock -cell_delay -late 1.05 [sta_cells $clock_cells]
    set_timing_derate -clock -net_delay -late 1.05 [sta_nets $clock_nets]
}
