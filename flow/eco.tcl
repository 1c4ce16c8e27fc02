source [file join [file dirname [info script]] common.tcl]

open_stage 6_route 1
set_dont_use $repair_dont_use
free_hold_buffers
set block [ord::get_db_block]

# The extraction rules hold one process model, so the same parasitics are
# read at both corners.
proc read_routed_parasitics {} {
    global platform results
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $results/6_eco.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $results/6_eco.spef
    }
}

# routed slack
read_routed_parasitics
report_stage 6_eco_before

# routing settings of the route stage
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M2-M7

# cells before repair, each with its pins' nets
proc cell_state {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set pins [[$iterm getMTerm] getName] [$net getName]
        }
    }
    return [list [[$inst getMaster] getName] [$inst getLocation] $pins]
}

remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
}

# repair at both corners
global_route -start_incremental -allow_congestion

# latest clock sinks
# The latest registers of each ratio clock hang on weak leaf and branch
# buffers (BUFx4 or BUFx6f driving long leaf wires), which set the insertion
# delay. The tree buffers within two levels of the sinks in the latest third
# of the span from the mean to the latest arrival become BUFx16f.
set upsized {}
foreach clock {clk_line clk_half clk_quarter} {
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        lappend arrivals [list [get_property $pin arrival_max_rise] $pin]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set latest [lindex $arrivals end 0]
    set sum 0.0
    foreach item $arrivals {
        set sum [expr {$sum + [lindex $item 0]}]
    }
    set mean [expr {$sum / [llength $arrivals]}]
    set threshold [expr {$latest - ($latest - $mean) / 3.0}]
    foreach item $arrivals {
        if {[lindex $item 0] < $threshold} {
            continue
        }
        set pin [lindex $item 1]
        for {set level 0} {$level < 2} {incr level} {
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            if {$driver eq ""} {
                break
            }
            set cell [get_cells -of_objects $driver]
            if {![regexp {^BUFx(4|6f|8)_ASAP7_75t_SL$} [get_property $cell ref_name]]} {
                break
            }
            if {[get_full_name $cell] ni $upsized} {
                replace_cell $cell BUFx16f_ASAP7_75t_SL
                lappend upsized [get_full_name $cell]
            }
            set pin [get_pins -of_objects $cell -filter "direction == input"]
        }
    }
}

puts "eco: [llength $upsized] clock tree buffers of the latest sinks upsized"

# transmit registers sized to the mean clk_line arrival
# The clock-tree step places the transmit registers' buffers by estimated
# wires. On the routed wires the buffer that drives each leaf group of
# transmit registers takes the size that brings the group nearest the mean
# clk_line register arrival at the slow corner, where the group lies further
# from it than the setting allows. A new size keeps the wires valid. The step
# is off at zero.
set transmit_tolerance [flow_setting ECO_TRANSMIT_TOLERANCE 0]
if {$transmit_tolerance > 0} {
    proc slow_arrival {pin} {
        return [get_property [get_pins $pin] arrival_max_rise]
    }
    set line_sum 0.0
    set line_count 0
    foreach pin [all_registers -clock [get_clocks clk_line] -clock_pins] {
        if {[string match clocks.u_*_flop/* [get_full_name $pin]]} {
            continue
        }
        set line_sum [expr {$line_sum + [get_property $pin arrival_max_rise]}]
        incr line_count
    }
    set line_mean [expr {$line_sum / $line_count}]
    set transmit_groups {}
    foreach port [get_ports {tx_data[*] tx_mark[*]}] {
        foreach start [get_fanin -to $port -startpoints_only -flat] {
            if {![get_property $start is_register_clock]} {
                continue
            }
            set driver [[[$block findITerm [get_full_name $start]] getNet] getFirstOutput]
            dict lappend transmit_groups [[$driver getInst] getName] [get_full_name $start]
        }
    }
    set sizes {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
        BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
    set resized 0
    dict for {driver pins} $transmit_groups {
        set pins [lsort -unique $pins]
        set master [[[$block findInst $driver] getMaster] getName]
        if {$master ni $sizes} {
            continue
        }
        set deviation 0.0
        foreach pin $pins {
            set deviation [expr {$deviation + [slow_arrival $pin] - $line_mean}]
        }
        set deviation [expr {$deviation / [llength $pins]}]
        if {abs($deviation) <= $transmit_tolerance} {
            continue
        }
        set best [list $master $deviation]
        foreach size $sizes {
            replace_cell [get_cells $driver] $size
            set trial 0.0
            foreach pin $pins {
                set trial [expr {$trial + [slow_arrival $pin] - $line_mean}]
            }
            set trial [expr {$trial / [llength $pins]}]
            if {abs($trial) < abs([lindex $best 1])} {
                set best [list $size $trial]
            }
        }
        replace_cell [get_cells $driver] [lindex $best 0]
        if {[lindex $best 0] ne $master} {
            incr resized
            puts [format "eco: transmit group of %d behind %s from %.1f to %.1f ps off the mean, %s to %s" \
                [llength $pins] $driver $deviation [lindex $best 1] $master [lindex $best 0]]
        }
    }
    puts "eco: [dict size $transmit_groups] transmit register groups, $resized drivers resized"
}
repair_design
repair_timing -setup -setup_margin [flow_setting ECO_SETUP_MARGIN 5]

# Hold repair also pads ends that meet the margin narrowly, some thousands
# of them, so it runs only when an end misses the margin.
set hold_margin [flow_setting ECO_HOLD_MARGIN 5]
if {[worst_slack -min -corner fast] < $hold_margin || [worst_slack -min -corner slow] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
}

# compare with the cells before repair
# New, resized and moved cells are legalized and all their nets routed
# again; a cell that only changed a pin's net keeps its place, and only the
# nets that changed on it are routed again.
set moving {}
set staying {}
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    lassign [cell_state $inst] master location pins
    if {![dict exists $before $name]} {
        lappend moving $inst
        continue
    }
    lassign [dict get $before $name] old_master old_location old_pins
    if {$master ne $old_master || $location ne $old_location} {
        lappend moving $inst
        continue
    }
    lappend staying $inst
    foreach pin [lsort -unique [concat [dict keys $pins] [dict keys $old_pins]]] {
        set nets {}
        foreach state [list $pins $old_pins] {
            lappend nets [expr {[dict exists $state $pin] ? [dict get $state $pin] : ""}]
        }
        if {[lindex $nets 0] ne [lindex $nets 1]} {
            foreach net_name $nets {
                dict set touched $net_name 1
            }
        }
    }
}
set removed 0
dict for {name state} $before {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
        foreach net_name [dict values [lindex $state 2]] {
            dict set touched $net_name 1
        }
    }
}

# legalize the new and changed cells alone
# Every other cell is locked for the legalizer, so that the routed wiring
# around the changes stays valid.
set locked {}
foreach inst $staying {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# nets to route again
foreach inst $moving {
    foreach net_name [dict values [lindex [cell_state $inst] 2]] {
        dict set touched $net_name 1
    }
}
dict unset touched ""
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco: [llength $moving] cells new, resized or moved, $removed removed, $rerouted nets to route again"
global_route -end_incremental

# detailed route of the changes, settings as in the route stage
# An incremental detailed route can stop on a pin without an access point
# (DRT-1231) on a net that the repair never touched. Every signal net is
# then routed again in detail along the kept guides.
set route_options [list \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -via_in_pin_bottom_layer M4 \
    -via_in_pin_top_layer M4 \
    -output_drc $results/reports/6_eco_drc.rpt]
set changes [expr {[llength $moving] + $removed + $rerouted}]
if {$changes > 0} {
    if {[catch {detailed_route {*}$route_options} message]} {
        puts "eco: detailed route stopped, every signal net is routed again: $message"
        foreach net [$block getNets] {
            if {![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        detailed_route {*}$route_options
    }
    check_antennas -report_file $results/reports/6_eco_antenna.rpt
}

# fill again
filler_placement {FILLER*_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
global_connect
check_placement

# slack after the round
if {$changes > 0} {
    read_routed_parasitics
}
report_stage 6_eco

save_stage 6_eco
