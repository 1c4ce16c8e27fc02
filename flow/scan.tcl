proc connected_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    return $nets
}

# flops that make the divided clocks, found from the generated clocks back
# through buffers and inverters
proc clock_divider_flops {} {
    set block [ord::get_db_block]
    set flops {}
    foreach clock [all_clocks] {
        if {![get_property $clock is_generated]} {
            continue
        }
        foreach source [get_property $clock sources] {
            set inst [$block findInst [get_full_name [$source instance]]]
            for {set depth 0} {$depth < 8 && $inst ne "NULL"} {incr depth} {
                set master [$inst getMaster]
                if {[$master isSequential]} {
                    lappend flops [$inst getName]
                    break
                }
                set driver "NULL"
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                        set driver [[$iterm getNet] getFirstOutput]
                        break
                    }
                }
                set inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
            }
        }
    }
    return [lsort -unique $flops]
}

# DFFHQNxN becomes SDFHxN of the same threshold, with D, CLK and QN kept and
# SE on scan_en; SI is joined when the chains are stitched. The dividers and
# the clock generator's own flops (dont_touch, the reset retiming pair among
# them) stay unscanned.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [$block findNet scan_en]
    set dividers [clock_divider_flops]
    set swapped 0
    set kept {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavor]} {
            continue
        }
        set inst_name [$inst getName]
        if {$inst_name in $dividers || [$inst isDoNotTouch]} {
            lappend kept $inst_name
            continue
        }
        set nets [connected_nets $inst]
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] $inst_name]
        dict for {pin net} $nets {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SE] connect $scan_enable
        incr swapped
    }
    puts "scan: $swapped flops swapped, [llength $kept] kept: $kept"
}

# clock of every scan flop: clk_line, clk_half, clk_quarter, clk_trc or pclk
proc scan_groups {} {
    set groups {}
    foreach {group clocks} {line clk_line half clk_half quarter clk_quarter trace clk_trc apb pclk} {
        set present [get_clocks -quiet $clocks]
        if {![llength $present]} {
            continue
        }
        foreach cell [all_registers -cells -clock $present] {
            set name [get_full_name $cell]
            if {[string match SDFH* [get_property $cell ref_name]]} {
                dict set groups $name $group
            }
        }
    }
    return $groups
}

# Each chain takes two horizontal bands of equal flop count, east along the
# lower and back west along the upper, so every chain starts and ends at the
# west side, nearest the test pins at the south-west end.
proc order_chains {flops count} {
    set block [ord::get_db_block]
    set keyed {}
    foreach name $flops {
        set box [[$block findInst $name] getBBox]
        lappend keyed [list [$box xMin] [$box yMin] $name]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set bands [expr {2 * $count}]
    set total [llength $keyed]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set members {}
        foreach {band order} [list [expr {2 * $chain}] -increasing [expr {2 * $chain + 1}] -decreasing] {
            set first [expr {$band * $total / $bands}]
            set last [expr {($band + 1) * $total / $bands - 1}]
            foreach item [lsort -integer -index 0 $order [lrange $keyed $first $last]] {
                lappend members [lindex $item 2]
            }
        }
        lappend chains $members
    }
    return $chains
}

# A synchronizer's first stage samples a flop of another clock group or an
# unscanned flop. A chain must not end on it, so the last flop of the chain
# that is no first stage moves to its end.
proc first_stage {name groups} {
    set block [ord::get_db_block]
    set net [[[$block findInst $name] findITerm D] getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} {
            set source [string map {\\ {}} [$inst getName]]
            set own [string map {\\ {}} $name]
            return [expr {![dict exists $groups $source] || [dict get $groups $source] ne [dict get $groups $own]}]
        }
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
    }
    return 0
}

# a tie or buffer whose output nothing reads any more goes, with its net
proc remove_unread {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return
    }
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] { $iterm isOutputSignal }] 1]
    if {[llength $loads]} {
        return
    }
    set driver [$net getFirstOutput]
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} {
        return
    }
    set inst [$driver getInst]
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
        return
    }
    set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? [$iterm getNet] : "NULL"} }]
    odb::dbInst_destroy $inst
    foreach input $inputs {
        remove_unread $input
    }
}

proc stitch_scan_chains {chain_file} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set groups [scan_groups]
    set members {}
    dict for {name group} $groups {
        dict lappend members $group $name
    }

    # The three ratio clocks share a synchronous line group, but a shift
    # link from one to another is still hold-checked against two trees that
    # part at the clock generator, which cost about 3,900 hold buffers. Each
    # chain therefore keeps to one clock.
    set line_groups {}
    dict for {name group} $groups {
        dict set line_groups [string map {\\ {}} $name] [expr {$group in {line half quarter} ? "line" : $group}]
    }

    # chains 0 to 13 for clk_half, 14 to 16 for clk_quarter, 17 to 28 for
    # clk_line, in proportion to their flops (8,807, 1,758 and 7,748), 29
    # for clk_trc, 30 and 31 for pclk; the constraints time each scan port
    # with its chain's clock
    set plan {half {0 14} quarter {14 3} line {17 12} trace {29 1} apb {30 2}}
    set report [open $chain_file w]
    foreach {group span} $plan {
        if {![dict exists $members $group]} {
            continue
        }
        lassign $span base count
        set index $base
        foreach chain [order_chains [dict get $members $group] $count] {
            for {set last [expr {[llength $chain] - 1}]} {$last > 0} {incr last -1} {
                if {![first_stage [lindex $chain $last] $line_groups]} {
                    break
                }
            }
            set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
            set previous [$block findNet "scan_in\[$index\]"]
            foreach name $chain {
                set inst [$block findInst $name]
                [$inst findITerm SI] connect $previous
                set previous [[$inst findITerm QN] getNet]
            }

            # the scan output leaves its tie and takes a buffer behind the last flop
            set port [$block findBTerm "scan_out\[$index\]"]
            set old [$port getNet]
            $port disconnect
            set tail [odb::dbNet_create $block "scan_out_tail_$index"]
            $port connect $tail
            set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$index"]
            [$buffer findITerm A] connect $previous
            [$buffer findITerm Y] connect $tail
            set box [[$block findInst [lindex $chain end]] getBBox]
            $buffer setLocation [$box xMin] [$box yMin]
            $buffer setPlacementStatus PLACED
            remove_unread $old
            puts $report "$index $group [llength $chain] [lindex $chain 0] [lindex $chain end]"
            incr index
        }
    }
    close $report
    puts "scan: chains written to $chain_file"
}
