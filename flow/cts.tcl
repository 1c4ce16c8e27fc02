source [file join [file dirname [info script]] common.tcl]

open_stage 4_place
set_dont_use $repair_dont_use
free_hold_buffers
set block [ord::get_db_block]
# The clock gates are dont_touch from the floorplan on, so that repair
# leaves them alone; the tree builder may place them among their registers.
set clock_gates [get_cells -filter "ref_name =~ ICG*" *]
unset_dont_touch $clock_gates

# The divided clocks are defined at their divider flops, but the tree builder
# cannot start at a flop's own output. For this step they are defined again
# at the bypass muxes behind the flops, and the constraints are read afresh below.
foreach {clock divider mux} {clk_half 2 clocks.u_half_mux.u_cell/Y clk_quarter 4 clocks.u_quarter_mux.u_cell/Y} {
    delete_generated_clock [get_clocks $clock]
    create_generated_clock -name $clock -source [get_ports clk_line] -divide_by $divider [get_pins $mux]
}

# tree of SLVT buffers from clock_gen
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis \
    -buf_list $tree_buffers \
    -root_buf BUFx16f_ASAP7_75t_SL \
    -sink_clustering_size 24 \
    -sink_clustering_max_diameter 40 \
    -max_skew [flow_setting CTS_MAX_SKEW 40]
set_dont_touch $clock_gates
puts "cts: [llength [get_cells -filter {ref_name =~ ICG*} *]] clock gates after the tree"

# clock generator fed straight from the trunk
# The tree builder takes the divider flops' clock pins for sinks of the
# clk_line tree and delays them, with the matched delay beside them, by a
# chain of buffers towards the latency of the line registers (one to four
# buffers while a buffer followed each flop, twelve or more since the flops
# drive their muxes). Removing them takes their delay off every tree and
# matches the branches at the clock muxes.
proc feed_buffers {targets} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm clk_line] getNet]
    set found {}
    foreach target $targets {
        set iterm [$block findITerm $target]
        if {$iterm eq "NULL"} {
            error "feed_buffers: no pin $target"
        }
        set net [$iterm getNet]
        while {1} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set inst [$driver getInst]
            if {![string match BUF* [[$inst getMaster] getName]] || [string match clocks.* [$inst getName]]} {
                break
            }
            set input ""
            foreach term [$inst getITerms] {
                if {[$term isInputSignal]} {
                    set input [$term getNet]
                }
            }
            if {$input eq "" || $input eq "NULL" || $input eq $port_net} {
                break
            }
            lappend found [$inst getName]
            set net $input
        }
    }
    return [lsort -unique $found]
}
set feed [feed_buffers {clocks.u_line_delay_0/A clocks.u_half_flop/CLK clocks.u_quarter_flop/CLK}]
if {[llength $feed] == 0 || [llength $feed] > 24} {
    error "cts: expected one to 24 feed buffers of the clock generator, found [llength $feed]: $feed"
}
# remove_buffers refuses buffers next to dont_touch cells, so by odb
proc remove_tree_buffers {names} {
    set block [ord::get_db_block]
    foreach name $names {
        set inst [$block findInst $name]
        set input ""
        set output ""
        foreach term [$inst getITerms] {
            if {[$term isInputSignal]} {
                set input [$term getNet]
            } elseif {[$term isOutputSignal]} {
                set output [$term getNet]
            }
        }
        foreach load [$output getITerms] {
            set owner [$load getInst]
            if {$owner ne $inst} {
                # the generator's cells are dont_touch; held again at once
                set held [$owner isDoNotTouch]
                $owner setDoNotTouch 0
                $load disconnect
                $load connect $input
                $owner setDoNotTouch $held
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
    foreach name $names {
        if {[$block findInst $name] ne "NULL"} {
            error "cts: tree buffer $name is still there"
        }
    }
}
remove_tree_buffers $feed
puts "cts: removed [llength $feed] feed buffers of the clock generator: $feed"

# the branches behind the generator now start together: even the trees
# out again, by skew alone, before the macros and timing repair
repair_clock_tree -no_timing
puts "cts: tree evened out"

# The bypass muxes' test inputs end the clk_line tree in functional mode,
# where their arcs are cut, so the builder takes them for sinks and may put
# a chain of buffers between the matched delay and a divided clock's mux. In
# shift mode that chain delayed the clk_quarter tree by about 40 ps behind
# clk_line, and line-to-quarter paths missed hold there. The muxes' inputs
# are joined to the matched delay again, after the tree has been evened out.
set bypass [feed_buffers {clocks.u_half_mux.u_cell/B1 clocks.u_quarter_mux.u_cell/B1
    clocks.u_line_mux.u_cell/A1 clocks.u_line_mux.u_cell/B1}]
remove_tree_buffers $bypass
puts "cts: removed [llength $bypass] buffers before the bypass muxes' test inputs: $bypass"

# mean of the early and late rising arrival at a pin, slow corner
proc rise_arrival {pin} {
    with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
    if {[regexp {\^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

# macro clock pins ahead of their registers
# The macros' views hold every input 50 ps after the clock at every corner,
# and their write data comes straight from staging flops, so the read and
# write clock pins are tapped ahead of the registers of their leaf: each pin
# leaves its leaf for the net two tree buffers up, behind a BUFx16f of its
# own. Hung straight on an upper net, the 25 fF pins slowed its driver and
# every register below it by up to 150 ps. Taken a third level up, the
# buffers' long wires on the upper nets made the whole clk_half and
# clk_quarter trees 45 and 220 ps later by the placement estimate.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[llength [get_property [get_pins $pin] clocks]]} {
            lappend macro_clocks [list $iterm $pin]
        }
    }
}

# input net of the tree buffer that drives a net, or NULL
proc tree_parent {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        return NULL
    }
    foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            return [$input getNet]
        }
    }
    return NULL
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set leaf_arrivals {}
foreach entry $macro_clocks {
    lassign $entry iterm pin
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL"} {
        dict set leaf_arrivals $pin [rise_arrival [pin_name $driver]]
    }
}
set leaf_pins {}
set macro_groups {}
foreach entry $macro_clocks {
    lassign $entry iterm pin
    set leaf_net [$iterm getNet]
    set driver [$leaf_net getFirstOutput]
    set upper [tree_parent $leaf_net]
    if {$upper ne "NULL" && [tree_parent $upper] ne "NULL"} {
        set upper [tree_parent $upper]
    }
    if {$upper eq "NULL"} {
        continue
    }
    dict set leaf_pins $pin [pin_name $driver]
    $iterm disconnect
    $iterm connect $upper
    dict lappend macro_groups "[[$iterm getInst] getName] [$upper getName]" $pin
}
set index 0
dict for {key pins} $macro_groups {
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -load_pins [get_pins $pins] \
        -buffer_name macro_clock_$index -net_name macro_clock_$index
    incr index
}
puts "cts: [dict size $leaf_pins] of [llength $macro_clocks] macro clock pins moved two levels up, behind $index buffers"

# leaf buffers that drove only macros go, with their nets
set removed 0
foreach pin [lsort -unique [dict values $leaf_pins]] {
    set iterm [$block findITerm $pin]
    set net [$iterm getNet]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy [$iterm getInst]
        odb::dbNet_destroy $net
        incr removed
    }
}
puts "cts: $removed leaf buffers without loads removed"

# long clock nets on M6 and M7
# The clock networks are walked from the clock ports through every cell
# that is not a register or macro, clock gates included; nets that span over
# 60 um are trunks. Below a gate, a port's tree reached flops that the
# placer had drawn 120 um away, and on the lower layers that branch set
# clk_line's latest sink.
set block [ord::get_db_block]
set pending [lmap port {clk_line clk_trc pclk} { [$block findBTerm $port] getNet }]
set seen {}
set trunks {}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    set box [$net getTermBBox]
    if {[um [expr {[$box dx] + [$box dy]}]] > 60} {
        lappend trunks [$net getName]
    }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        set gate [string match ICG* [$master getName]]
        if {[$iterm isOutputSignal] || ([$master isSequential] && !$gate) || [$master isBlock]} {
            continue
        }
        foreach out [[$iterm getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend pending [$out getNet]
            }
        }
    }
}
if {[llength $trunks]} {
    set_net_routing -layers M6-M7 [get_nets $trunks]
}
puts "cts: [dict size $seen] clock nets, [llength $trunks] trunks kept to M6 and M7"

# constraints again behind the tree, then repair at both corners
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $results/reports/5_cts_skew.txt
report_clock_latency -corner slow > $results/reports/5_cts_latency.txt
set out [open $results/reports/5_cts_macro_clocks.txt w]
dict for {pin leaf} $leaf_arrivals {
    set macro [rise_arrival $pin]
    puts $out [format "%-50s %7.1f ps, its old leaf %7.1f ps, early by %6.1f ps" $pin $macro $leaf [expr {$leaf - $macro}]]
}
close $out
# quarter tree balanced at its root
# The clk_quarter tree has a fifth of clk_half's registers and fewer levels,
# so it reaches them earlier than the line and half trees reach theirs. Buffers
# at the root of its tree, behind the bypass mux, delay it in both modes until
# the mean of its registers' arrivals comes within half a buffer of the later
# of the other two.
proc register_mean {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {[string match clocks.u_*_flop/* [get_full_name $pin]]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            continue
        }
        set sum [expr {$sum + $arrival}]
        incr count
    }
    if {$count == 0} {
        error "cts: no registers with an arrival on $clock"
    }
    return [expr {$sum / $count}]
}
set root_buffers 0
while {1} {
    set target [expr {max([register_mean clk_line], [register_mean clk_half])}]
    set quarter [register_mean clk_quarter]
    puts [format "cts: clk_quarter register mean %.1f ps, line and half %.1f ps, %d root buffers" \
        $quarter $target $root_buffers]
    if {$target - $quarter < 8.0 || $root_buffers >= 6} {
        break
    }
    set root_net [get_nets -of_objects [get_pins clocks.u_quarter_mux.u_cell/Y]]
    set loads [get_pins -of_objects $root_net -filter "direction == input"]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -load_pins $loads \
        -buffer_name quarter_root_$root_buffers -net_name quarter_root_$root_buffers
    incr root_buffers
    estimate_parasitics -placement
}
# transmit port registers near the mean clk_line arrival
# A top times the transmit outputs from the block's mean clk_line arrival, so
# a late transmit register spends output budget and an early one the top's
# hold margin. Where the transmit registers of one leaf lie further from the
# mean than the setting allows, they move behind a buffer of their own, on
# the leaf's parent net when late and on the leaf itself when early, in the
# size that brings them nearest the mean. The step is off at zero.
set transmit_tolerance [flow_setting CTS_TRANSMIT_TOLERANCE 0]
if {$transmit_tolerance > 0} {
    set transmit_pins {}
    foreach port [get_ports {tx_data[*] tx_mark[*]}] {
        foreach start [get_fanin -to $port -startpoints_only -flat] {
            if {[get_property $start is_register_clock]} {
                lappend transmit_pins [get_full_name $start]
            }
        }
    }
    set transmit_pins [lsort -unique $transmit_pins]
    if {[llength $transmit_pins] == 0} {
        error "cts: no transmit registers found"
    }
    proc group_deviation {pins mean} {
        set sum 0.0
        foreach pin $pins {
            set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise] - $mean}]
        }
        return [expr {$sum / [llength $pins]}]
    }
    set line_mean [register_mean clk_line]
    set leaf_groups {}
    foreach pin $transmit_pins {
        dict lappend leaf_groups [[[$block findITerm $pin] getNet] getName] $pin
    }
    # the group behind a new buffer on a source net, in the size nearest the
    # mean; gives the size and the deviation, or keeps them when asked
    proc try_source {pins leaf_net source candidates mean keep} {
        set block [ord::get_db_block]
        foreach pin $pins {
            set iterm [$block findITerm $pin]
            $iterm disconnect
            $iterm connect $source
        }
        insert_buffer -buffer_cell [lindex $candidates 0] -load_pins [get_pins $pins] \
            -buffer_name transmit_clock -net_name transmit_clock
        # the command appends a number to the name
        set buffer [[[[$block findITerm [lindex $pins 0]] getNet] getFirstOutput] getInst]
        set best ""
        foreach cell $candidates {
            replace_cell [get_cells [$buffer getName]] $cell
            estimate_parasitics -placement
            set trial [group_deviation $pins $mean]
            if {$best eq "" || abs($trial) < abs([lindex $best 1])} {
                set best [list $cell $trial]
            }
        }
        if {$keep} {
            replace_cell [get_cells [$buffer getName]] [lindex $best 0]
            estimate_parasitics -placement
            return $best
        }
        set buffer_net [[[$block findITerm [lindex $pins 0]] getNet] getName]
        foreach pin $pins {
            set iterm [$block findITerm $pin]
            $iterm disconnect
            $iterm connect $leaf_net
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy [$block findNet $buffer_net]
        estimate_parasitics -placement
        return $best
    }
    set moved_groups 0
    dict for {leaf pins} $leaf_groups {
        set deviation [group_deviation $pins $line_mean]
        if {abs($deviation) <= $transmit_tolerance} {
            continue
        }
        set leaf_net [$block findNet $leaf]
        # late registers go up one or two levels beside their leaf, early
        # ones below it
        set sources {}
        if {$deviation > 0} {
            # up to BUFx8, which the routed stage upsizes where they are still late
            set candidates {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
            set parent [tree_parent $leaf_net]
            if {$parent ne "NULL"} {
                lappend sources $parent
                set grandparent [tree_parent $parent]
                if {$grandparent ne "NULL"} {
                    lappend sources $grandparent
                }
            }
        } else {
            set candidates {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
            lappend sources $leaf_net
        }
        set best ""
        foreach source $sources {
            lassign [try_source $pins $leaf_net $source $candidates $line_mean 0] cell trial
            if {$best eq "" || abs($trial) < abs([lindex $best 2])} {
                set best [list $source $cell $trial]
            }
        }
        if {$best eq "" || abs([lindex $best 2]) >= abs($deviation)} {
            puts [format "cts: %d transmit registers of %s stay %.1f ps off the mean" [llength $pins] $leaf $deviation]
            continue
        }
        lassign $best source cell trial
        try_source $pins $leaf_net $source [list $cell] $line_mean 1
        puts [format "cts: %d transmit registers of %s from %.1f to %.1f ps off the mean behind %s on %s" \
            [llength $pins] $leaf $deviation $trial $cell [$source getName]]
        incr moved_groups
    }
    estimate_parasitics -placement
    puts "cts: [llength $transmit_pins] transmit registers, $moved_groups leaf groups moved"
}

# clock buffers in the pin channels on the channel's supply straps
# A pin channel between two slot macros is 7 um of short rows with one or two
# core M5 straps of each rail, and its rails on M1 and M2 are 18 nm wide. The
# clock buffers there (the macros' own, and the leaves of the channel's
# registers) draw the channel's largest steady current, and placed at the
# channel's ends beside the macro pins they carried the worst static drop of
# the die through up to 5 um of rail (2.12% VDD on the trial layout of the
# clock generator change). Each one moves to the VDD strap of its row piece
# nearest to it.
# The macros' buffers are not yet on rows: legalize first.
detailed_placement
set strap_x {}
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box getDX] <= [dbu 0.2]} {
            lappend strap_x [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
        }
    }
}
set channel_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] < [dbu 12.0]} {
        lappend channel_rows [list [$box xMin] [$box yMin] [$box xMax]]
    }
}
set channel_groups {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_* $name] && ![string match macro_clock_* $name]} {
        continue
    }
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set piece ""
    foreach row $channel_rows {
        lassign $row x0 y0 x1
        if {$y0 == $y && $x0 <= $x && $x < $x1} {
            set piece $row
            break
        }
    }
    if {$piece eq ""} {
        continue
    }
    dict lappend channel_groups $piece [list $x $inst]
}
# The buffers of one row piece stand side by side around its strap, on the
# site grid, and stay fixed while the detailed placement moves the other
# cells of the piece aside.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set fixed_cells {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [string match TAPCELL* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        dict lappend fixed_cells [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set channel_fixed {}
dict for {piece members} $channel_groups {
    lassign $piece x0 y x1
    # the VDD strap of the piece nearest to the buffers' mean centre
    set centre 0
    foreach member $members {
        set inst [lindex $member 1]
        set centre [expr {$centre + [lindex $member 0] + [[$inst getMaster] getWidth] / 2}]
    }
    set centre [expr {$centre / [llength $members]}]
    set strap ""
    foreach candidate $strap_x {
        lassign $candidate sx sy0 sy1
        if {$y < $sy0 || $y > $sy1 || $sx < $x0 || $sx > $x1} {
            continue
        }
        if {$strap eq "" || abs($sx - $centre) < abs($strap - $centre)} {
            set strap $sx
        }
    }
    if {$strap eq ""} {
        continue
    }
    # the free span around the strap, between the piece's end caps and taps
    # (placed, not fixed, by the tap command)
    if {[dict exists $fixed_cells $y]} {
        foreach cell [dict get $fixed_cells $y] {
            lassign $cell cx0 cx1
            if {$cx1 <= $x0 || $cx0 >= $x1} {
                continue
            }
            if {$cx0 + $cx1 <= 2 * $strap} {
                set x0 [expr {max($x0, $cx1)}]
            } else {
                set x1 [expr {min($x1, $cx0)}]
            }
        }
    }
    set total 0
    foreach member [lsort -integer -index 0 $members] {
        incr total [[[lindex $member 1] getMaster] getWidth]
    }
    if {$total > $x1 - $x0} {
        continue
    }
    set start [expr {max($x0, min($x1 - $total, $strap - $total / 2))}]
    set start [expr {$x0 + (($start - $x0 + $site_width - 1) / $site_width) * $site_width}]
    if {$start + $total > $x1} {
        continue
    }
    foreach member [lsort -integer -index 0 $members] {
        set inst [lindex $member 1]
        $inst setLocation $start $y
        $inst setPlacementStatus FIRM
        lappend channel_fixed $inst
        incr start [[$inst getMaster] getWidth]
    }
}
set channel_moved [llength $channel_fixed]
puts "cts: [llength $channel_rows] channel row pieces, $channel_moved clock buffers moved onto their supply straps"

repair_timing -setup -setup_margin [flow_setting CTS_SETUP_MARGIN 10]
repair_timing -hold -hold_margin [flow_setting CTS_HOLD_MARGIN 5]
detailed_placement
check_placement
foreach inst $channel_fixed {
    $inst setPlacementStatus PLACED
}

estimate_parasitics -placement
report_stage cts
save_stage 5_cts
