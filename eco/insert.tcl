source [file join [file dirname [info script]] .. flow common.tcl]

# release 1.1's routed database
set base $::env(ECO_BASE_DIR)
set ::clock_tree_built 1
read_corners
read_db $base/6_eco.odb
read_constraints
set_propagated_clock [all_clocks]
set_wire_values
set block [ord::get_db_block]
set db [ord::get_db]

proc find_instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the start database"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: [$inst getName]/$pin has no net"
    }
    return [$iterm getNet]
}

proc register_output {name} {
    pin_net [find_instance $name] QN
}

# start cells, held in place; fill goes and comes back at the end
remove_fillers
set start_cells [$block getInsts]
set start_nets {}
foreach net [$block getNets] {
    dict set start_nets [$net getName] 1
}
set file [open $results/eco_start.txt w]
foreach inst $start_cells {
    puts $file [list cell [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
}
foreach net [dict keys $start_nets] {
    puts $file [list net $net]
}
close $file

# the two held summary flops
# They stand near the held port status registers, take the size, clock
# leaf and scan enable of the register whose scan input they take over, and
# are stitched ahead of it. They are of the fastest threshold, for the long
# paths from the counters.
set anchor [find_instance {registers.rx_running_held[0]$_DFFE_PP_}]

# the cells between a clock leaf and its root, stopping at a clock gate
proc leaf_gate {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set master [[$driver getInst] getMaster]
        if {[string match ICG* [$master getName]] || [$master isSequential]} {
            return [[$driver getInst] getName]
        }
        set input "NULL"
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
                break
            }
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net $input
    }
    return ""
}

# clock leaf of the new flops
# Of the scan flops on clk_line within 40 um, the one whose clock arrives at
# the slow corner nearest the mean of the counters that feed the summary,
# but not after it, so that the new paths lose no setup time to the tree. A
# leaf behind a clock gate is passed over, or a stopped port would hold the
# summary, and so is a flop at the head of a chain.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/eco_start.spef
foreach corner {slow fast} {
    read_spef -corner $corner $results/eco_start.spef
}
set sum 0.0
set count 0
foreach pin [get_pins -hierarchical {registers.u_line_counters.g_port*.u_header.value*/CLK registers.u_half_counters.g_port*.u_parity.value*/CLK}] {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
}
set target [expr {$sum / $count}]
lassign [$anchor getLocation] near_x near_y
set neighbour $anchor
set leaf_arrival [get_property [get_pins -of_objects [get_cells [$anchor getName]] -filter "name == CLK"] arrival_max_rise]
foreach pin [all_registers -clock [get_clocks clk_line] -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$inst getLocation] x y
    if {abs($x - $near_x) + abs($y - $near_y) > [dbu 40] || ![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > $target || abs($arrival - $target) >= abs($leaf_arrival - $target)} {
        continue
    }
    set chain_driver [[pin_net $inst SI] getFirstOutput]
    if {$chain_driver ne "NULL" && [leaf_gate [pin_net $inst CLK]] eq ""} {
        set neighbour $inst
        set leaf_arrival $arrival
    }
}
set leaf [pin_net $neighbour CLK]
set flop_name [regsub {_ASAP7_75t_[A-Z]+$} [[$neighbour getMaster] getName] _ASAP7_75t_SL]
set flop_master [$db findMaster $flop_name]
if {[leaf_gate $leaf] ne ""} {
    error "eco: the clock leaf [$leaf getName] lies behind [leaf_gate $leaf]"
}
puts [format "eco: clock leaf %s of %s, arrival %.1f ps against the counters' mean of %.1f ps" [$leaf getName] \
    [$neighbour getName] $leaf_arrival $target]

set flops {}
foreach name {registers.errors_held$_DFFE_PP_ registers.port_errors_held$_DFFE_PP_} {
    set flop [odb::dbInst_create $block $flop_master $name]
    [$flop findITerm CLK] connect $leaf
    [$flop findITerm SE] connect [pin_net $neighbour SE]
    set output [odb::dbNet_create $block "$name.QN"]
    [$flop findITerm QN] connect $output
    lappend flops $flop
}
set chain_net [pin_net $neighbour SI]
[[lindex $flops 0] findITerm SI] connect $chain_net
[[lindex $flops 1] findITerm SI] connect [pin_net [lindex $flops 0] QN]
[$neighbour findITerm SI] disconnect
[$neighbour findITerm SI] connect [pin_net [lindex $flops 1] QN]

# inputs of the added logic, by register name
set inputs {}
set counters {
    line_counts_n {registers.u_line_counters u_header u_crc u_frame}
    half_counts_n {registers.u_half_counters u_parity u_conflicts u_schedule}
}
foreach {port group} $counters {
    set unit [lindex $group 0]
    for {set index 0} {$index < 16} {incr index} {
        set offset 0
        foreach counter [lrange $group 1 end] {
            for {set bit 0} {$bit < 16} {incr bit} {
                dict set inputs "$port\[[expr {48 * $index + $offset + $bit}]\]" \
                    [register_output "$unit.g_port\[$index\].$counter.value\[$bit\]\$_DFFE_PP_"]
            }
            incr offset 16
        }
    }
}
for {set bit 0} {$bit < 14} {incr bit} {
    dict set inputs "address_n\[$bit\]" [register_output "registers.u_config_ctrl.address\[$bit\]\$_DFFE_PP_"]
}
for {set bit 0} {$bit < 3} {incr bit} {
    dict set inputs "state_n\[$bit\]" [register_output "registers.u_config_ctrl.state\[$bit\]\$_DFFE_PP_"]
}
dict set inputs write_n [register_output {registers.u_config_ctrl.write$_DFFE_PP_}]
dict set inputs quarter_rst_n [register_output {clocks.quarter_rst$_DFF_P_}]
dict set inputs mirror_half_n [register_output {clocks.mirror_half$_DFF_P_}]
dict set inputs mirror_quarter_n [register_output {clocks.mirror_quarter$_DFF_P_}]
dict set inputs errors_held_n [pin_net [lindex $flops 0] QN]
dict set inputs port_errors_held_n [pin_net [lindex $flops 1] QN]

# the answer bits take their old data as an input
set answers {
    status_data {registers.u_config_ctrl.response_data[2]$_DFFE_PP_}
    port_status_data {registers.u_config_ctrl.response_data[3]$_DFFE_PP_}
}
set outputs {}
foreach {port register} $answers {
    set iterm [[find_instance $register] findITerm D]
    dict set inputs ${port}_before [$iterm getNet]
    $iterm disconnect
    set net [odb::dbNet_create $block "$register.D"]
    $iterm connect $net
    dict set outputs $port $net
}
foreach {port flop} [list errors_held_next [lindex $flops 0] port_errors_held_next [lindex $flops 1]] {
    set net [odb::dbNet_create $block "[$flop getName].D"]
    [$flop findITerm D] connect $net
    dict set outputs $port $net
}

# cells of the added logic, from its own netlist
set prefix registers.error_summary
set file [open $::env(ECO_LOGIC_NETLIST)]
set text [read $file]
close $file
set added $flops
set cell_pattern {\n\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(((?:\s*\.\w+\([^)]*\),?)*)\s*\);}
foreach {match master_name instance pins} [regexp -all -inline $cell_pattern $text] {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master "$prefix.[string trim $instance \\]"]
    foreach {pin_match pin net_name} [regexp -all -inline {\.(\w+)\(\s*([^)]*?)\s*\)} $pins] {
        if {[dict exists $inputs $net_name]} {
            set net [dict get $inputs $net_name]
        } elseif {[dict exists $outputs $net_name]} {
            set net [dict get $outputs $net_name]
        } elseif {[regexp {^\\?([\w\[\]]+)$} $net_name -> wire]} {
            set net [$block findNet "$prefix.$wire"]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "$prefix.$wire"]
            }
        } else {
            error "eco: $instance/$pin on $net_name, which is neither a port nor a wire"
        }
        [$inst findITerm $pin] connect $net
    }
    lappend added $inst
}
puts "eco: [llength $added] cells added, [expr {[llength $added] - 2}] of them logic"
if {[llength $added] < 3} {
    error "eco: the logic netlist gave no cells"
}

# every new net has a driver and a load
foreach net [$block getNets] {
    if {[dict exists $start_nets [$net getName]]} {
        continue
    }
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers != 1 || $loads == 0} {
        error "eco: net [$net getName] has $drivers drivers and $loads loads"
    }
}

# first places
# The cones up to each port's line and half summary stand by the counters
# that feed them, so that one long wire carries each port's result; the
# cells after those points stand at the mean of the pins that they join.
set placed_at_inputs {}
set queue {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[string first "$prefix.line_errors" $name] == 0 || [string first "$prefix.half_errors" $name] == 0} {
        lappend queue [[$net getFirstOutput] getInst]
    }
}
if {[llength $queue] != 32} {
    error "eco: [llength $queue] summary points, not 32"
}
while {[llength $queue] > 0} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $placed_at_inputs [$inst getName]]} {
        continue
    }
    dict set placed_at_inputs [$inst getName] 1
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match "$prefix.*" [[$driver getInst] getName]]} {
            lappend queue [$driver getInst]
        }
    }
}
puts "eco: [dict size $placed_at_inputs] cells placed by their inputs"

set places {}
foreach inst $added {
    dict set places [$inst getName] {}
}
for {set round 0} {$round < 30} {incr round} {
    foreach inst [lrange $added 2 end] {
        set by_inputs [dict exists $placed_at_inputs [$inst getName]]
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            if {$by_inputs && ![$iterm isInputSignal]} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst || ($by_inputs && ![$other isOutputSignal])} {
                    continue
                }
                set name [$other_inst getName]
                if {[dict exists $places $name]} {
                    set place [dict get $places $name]
                    if {$place eq {}} {
                        continue
                    }
                    lassign $place x y
                } else {
                    lassign [$other_inst getLocation] x y
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count > 0} {
            dict set places [$inst getName] [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
        }
    }
}
foreach flop $flops {
    dict set places [$flop getName] [$neighbour getLocation]
}
foreach inst $added {
    set place [dict get $places [$inst getName]]
    if {$place eq {}} {
        error "eco: no place for [$inst getName]"
    }
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
}

# legalize the new cells alone, in the sites that fill held
set locked {}
foreach inst $start_cells {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_connect
detailed_placement
set moved_most 0.0
foreach inst $added {
    set place [dict get $places [$inst getName]]
    lassign [$inst getLocation] x y
    set moved_most [expr {max($moved_most, abs($x - [lindex $place 0]) + abs($y - [lindex $place 1]))}]
}
puts [format "eco: new cells legalized, the farthest %.1f um from its first place" [um $moved_most]]

# repeaters on the long new wires
# Start cells and nets are dont_touch, so that buffers go only on new nets.
set_dont_use $repair_dont_use
estimate_parasitics -placement
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
foreach inst $added {
    unset_dont_touch [get_cells [$inst getName]]
}
foreach net [$block getNets] {
    if {![dict exists $start_nets [$net getName]]} {
        unset_dont_touch [get_nets [$net getName]]
    }
}
repair_design -max_wire_length 50
detailed_placement
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]

foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

save_stage eco_1_logic
