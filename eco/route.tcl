source [file join [file dirname [info script]] .. flow common.tcl]

open_stage eco_1_logic 1
set_dont_use $repair_dont_use
free_hold_buffers
set block [ord::get_db_block]

# cells and nets of the start, without fill
set start_cells {}
set start_nets {}
set file [open $results/eco_start.txt]
while {[gets $file line] >= 0} {
    if {[lindex $line 0] eq "cell"} {
        dict set start_cells [lindex $line 1] [lrange $line 2 end]
    } else {
        dict set start_nets [lindex $line 1] 1
    }
}
close $file
puts "eco: [dict size $start_cells] cells and [dict size $start_nets] nets in the start"

# nets with a new or changed pin
proc changed_nets {} {
    global block start_cells start_nets
    set nets {}
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    foreach net [$block getNets] {
        if {![dict exists $start_nets [$net getName]]} {
            dict set nets [$net getName] $net
        }
    }
    return [dict values $nets]
}

# route the nets with new or changed pins
# Only their wires are destroyed; the rest of the routing stays.
set route_options [list \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -via_in_pin_bottom_layer M4 \
    -via_in_pin_top_layer M4]
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M2-M7
proc route_changes {round} {
    global block results route_options
    global_route -start_incremental -allow_congestion
    set nets [changed_nets]
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    puts "eco: round $round routes [llength $nets] nets again"
    detailed_route {*}$route_options -output_drc $results/reports/eco_route_$round.rpt
}

proc read_routed_parasitics {} {
    global platform results
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $results/eco_2_route.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $results/eco_2_route.spef
    }
}

# first route of the added logic
file mkdir $results/reports
route_changes 1
read_routed_parasitics
report_stage eco_2_routed

# repair on the new paths alone
# Setup repair of the flow sets aside a few ends that lie far behind all
# others, which are exactly the new ones here, so the cells on their late
# paths are sized up step by step instead: first to the fastest threshold,
# then to the next drive strength.
set families {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^([A-Z]+[0-9]*)x(\d+)(f?)_ASAP7_75t_(SL|R|L)$} [$master getName] -> function drive fast flavor]} {
            dict lappend families $function [list $drive$fast $flavor [$master getName]]
        }
    }
}
proc faster_master {name} {
    global families
    if {![regexp {^([A-Z]+[0-9]*)x(\d+)(f?)_ASAP7_75t_(SL|R|L)$} $name -> function drive fast flavor]} {
        return ""
    }
    if {$flavor ne "SL"} {
        foreach item [dict get $families $function] {
            if {[lindex $item 0] eq "$drive$fast" && [lindex $item 1] eq "SL"} {
                return [lindex $item 2]
            }
        }
    }
    set best ""
    set best_drive 1000
    foreach item [dict get $families $function] {
        regexp {^(\d+)} [lindex $item 0] -> other
        if {[lindex $item 1] eq "SL" && $other > $drive && $other < $best_drive} {
            set best [lindex $item 2]
            set best_drive $other
        }
    }
    return $best
}

set new_ends [get_pins {registers.errors_held$_DFFE_PP_/D registers.port_errors_held$_DFFE_PP_/D
    registers.u_config_ctrl.response_data[2]$_DFFE_PP_/D registers.u_config_ctrl.response_data[3]$_DFFE_PP_/D}]

proc size_late_cells {margin} {
    global new_ends start_cells
    set resized {}
    for {set round 1} {$round <= 30} {incr round} {
        set ends [find_timing_paths -path_delay max -corner slow -group_path_count 40 -slack_max $margin -to $new_ends]
        if {[llength $ends] == 0} {
            break
        }
        set changed {}
        foreach end $ends {
            foreach pin [[$end path] pins] {
                if {[get_property $pin direction] ne "output"} {
                    continue
                }
                set cell [get_cells -quiet -of_objects $pin]
                set inst [expr {$cell eq "" ? "NULL" : [sta::sta_to_db_inst $cell]}]
                if {$inst eq "NULL"} {
                    continue
                }
                set name [$inst getName]
                if {[dict exists $start_cells $name] || [dict exists $changed $name]} {
                    continue
                }
                set master [faster_master [get_property $cell ref_name]]
                if {$master ne ""} {
                    replace_cell $cell $master
                    dict set changed $name 1
                    dict set resized $name 1
                }
            }
        }
        puts [format "eco: sizing round %d, worst new slack %.1f ps, %d cells made faster" $round \
            [expr {[[lindex $ends 0] slack] * 1e12}] [dict size $changed]]
        if {[dict size $changed] == 0} {
            break
        }
    }
    return [dict size $resized]
}

# legalize new and changed cells with every start cell locked
proc legalize_new_cells {} {
    global block start_cells
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Each round sizes on the routed parasitics with 30 ps in hand, for what
# legalizing and routing the grown cells take back, and routes again, until
# 10 ps are left after the route.
set cells_before [llength [$block getInsts]]
for {set round 2} {$round <= 8} {incr round} {
    set worst [worst_slack -max -corner slow]
    if {$worst >= 10 && [worst_slack -min -corner fast] >= 0 && [worst_slack -min -corner slow] >= 0} {
        break
    }
    set resized [size_late_cells 30]

    # hold on the new paths
    set_dont_touch [get_cells *]
    foreach inst [$block getInsts] {
        if {![dict exists $start_cells [$inst getName]]} {
            unset_dont_touch [get_cells [$inst getName]]
        }
    }
    global_route -start_incremental -allow_congestion
    set hold_margin 5
    if {[worst_slack -min -corner fast] < $hold_margin || [worst_slack -min -corner slow] < $hold_margin} {
        repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -skip_placing_again
    }
    global_route -end_incremental
    unset_dont_touch [get_cells *]
    puts "eco: round $round sized $resized cells; the repair so far added [expr {[llength [$block getInsts]] - $cells_before}] cells"

    legalize_new_cells
    route_changes $round
    read_routed_parasitics
    puts [format "eco: after round %d setup %.1f ps, hold %.1f ps" $round \
        [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
}
check_antennas -report_file $results/reports/eco_antenna.rpt

# every start cell keeps its master and place
set changed 0
dict for {name state} $start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "eco: start cell $name removed"
        incr changed
    } elseif {[list [[$inst getMaster] getName] {*}[$inst getLocation]] ne $state} {
        puts "eco: start cell $name changed from $state to [list [[$inst getMaster] getName] {*}[$inst getLocation]]"
        incr changed
    }
}
if {$changed > 0} {
    error "eco: $changed start cells removed, resized or moved"
}

# fill again
filler_placement {FILLER*_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
global_connect
check_placement
report_stage eco_2_route

save_stage eco_2_route
