source [file join [file dirname [info script]] .. flow common.tcl]

# release 1.2's routed database
set ::clock_tree_built 1
read_corners
read_db $::env(SPARE_BASE_DIR)/eco_2_route.odb
read_constraints
set_propagated_clock [all_clocks]
set_wire_values
set block [ord::get_db_block]
set db [ord::get_db]

# start cells, without fill
remove_fillers
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
puts "spare: [dict size $start_cells] start cells without fill"

# floorplan from the macros
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set middle_x [expr {($core_x0 + $core_x1) / 2}]
set middle_y [expr {($core_y0 + $core_y1) / 2}]
set slot_macros {}
set schedule_macros {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeregfile_128x64 { lappend slot_macros $inst }
        fakeram7_128x64 { lappend schedule_macros $inst }
    }
}
if {[llength $slot_macros] != 32 || [llength $schedule_macros] != 16} {
    error "spare: [llength $slot_macros] slot buffer and [llength $schedule_macros] schedule macros, not 32 and 16"
}
set row_x0 $core_x1
set row_x1 $core_x0
set band_y0 $core_y0
set band_y1 $core_y1
foreach inst $slot_macros {
    set box [$inst getBBox]
    set row_x0 [expr {min($row_x0, [um [$box xMin]])}]
    set row_x1 [expr {max($row_x1, [um [$box xMax]])}]
    if {[um [$box yMin]] > $middle_y} {
        set band_y1 [expr {min($band_y1, [um [$box yMin]])}]
    } else {
        set band_y0 [expr {max($band_y0, [um [$box yMax]])}]
    }
}
puts [format "spare: port bands x %.3f-%.3f and %.3f-%.3f, centre band x %.3f-%.3f y %.3f-%.3f" \
    $core_x0 $row_x0 $row_x1 $core_x1 $row_x0 $row_x1 $band_y0 $band_y1]

# group points
# Each port's slice of its band gets a group at the middle of its receive
# pins and one at the middle of its transmit pins, half way across the band.
set points {}
proc mean_pin_y {pattern} {
    global block
    set sum 0.0
    set count 0
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            set box [$bterm getBBox]
            set sum [expr {$sum + [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
            incr count
        }
    }
    if {$count == 0} {
        error "spare: no pin matches $pattern"
    }
    return [expr {$sum / $count}]
}
proc mean_pin_x {pattern} {
    global block
    set sum 0.0
    set count 0
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            set box [$bterm getBBox]
            set sum [expr {$sum + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
            incr count
        }
    }
    return [expr {$sum / $count}]
}
for {set port 0} {$port < 16} {incr port} {
    set first [expr {32 * $port}]
    set receive_y [expr {([mean_pin_y "rx_data\\\[$first\\\]"] + [mean_pin_y "rx_data\\\[[expr {$first + 31}]\\\]"]) / 2}]
    set transmit_y [expr {([mean_pin_y "tx_data\\\[$first\\\]"] + [mean_pin_y "tx_data\\\[[expr {$first + 31}]\\\]"]) / 2}]
    if {[mean_pin_x "rx_data\\\[$first\\\]"] < $middle_x} {
        set x [expr {($core_x0 + $row_x0) / 2}]
    } else {
        set x [expr {($row_x1 + $core_x1) / 2}]
    }
    lappend points [list grid $x $receive_y] [list grid $x $transmit_y]
}

# The centre band takes a 20 um lattice. A point inside a schedule column
# pair (with its halo) moves out to the column's nearest side if that is
# within half a step, else it is dropped, so no group goes into a column's
# pin channel.
set step 20.0
set halo 1.08
set clearance 1.5
set columns {}
foreach inst $schedule_macros {
    set box [$inst getBBox]
    set key [expr {[um [$box xMin]] < $middle_x ? "west" : "east"}]
    if {![dict exists $columns $key]} {
        dict set columns $key [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
    lassign [dict get $columns $key] x0 y0 x1 y1
    dict set columns $key [list [expr {min($x0, [um [$box xMin]])}] [expr {min($y0, [um [$box yMin]])}] \
        [expr {max($x1, [um [$box xMax]])}] [expr {max($y1, [um [$box yMax]])}]]
}
set band_width [expr {$row_x1 - $row_x0}]
set band_height [expr {$band_y1 - $band_y0}]
set lattice_columns [expr {round($band_width / $step)}]
set lattice_rows [expr {round($band_height / $step)}]
set moved 0
set dropped 0
for {set row 0} {$row < $lattice_rows} {incr row} {
    for {set column 0} {$column < $lattice_columns} {incr column} {
        set x [expr {$row_x0 + ($column + 0.5) * $band_width / $lattice_columns}]
        set y [expr {$band_y0 + ($row + 0.5) * $band_height / $lattice_rows}]
        set keep 1
        dict for {key box} $columns {
            lassign $box x0 y0 x1 y1
            set x0 [expr {$x0 - $halo - $clearance}]
            set y0 [expr {$y0 - $halo - $clearance}]
            set x1 [expr {$x1 + $halo + $clearance}]
            set y1 [expr {$y1 + $halo + $clearance}]
            if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
                continue
            }
            set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
            lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
            if {$distance > $step / 2} {
                set keep 0
                incr dropped
            } else {
                incr moved
            }
        }
        if {$keep} {
            lappend points [list grid $x $y]
        }
    }
}
puts "spare: centre band lattice $lattice_columns x $lattice_rows at [format %.2f [expr {$band_width / $lattice_columns}]] x\
    [format %.2f [expr {$band_height / $lattice_rows}]] um, $moved points moved out of the schedule columns, $dropped dropped"

# Each slot buffer pin channel gets a small group at the height of the
# macros' enable and clock pins, which lie at the channel's outer end.
set pairs {}
foreach inst $slot_macros {
    regexp {ports\\?\[(\d+)\\?\]} [$inst getName] -> port
    dict lappend pairs $port $inst
}
set channel_points {}
foreach port [lsort -integer [dict keys $pairs]] {
    lassign [dict get $pairs $port] first second
    set boxes [list [$first getBBox] [$second getBBox]]
    set x0 [um [expr {min([[lindex $boxes 0] xMax], [[lindex $boxes 1] xMax])}]]
    set x1 [um [expr {max([[lindex $boxes 0] xMin], [[lindex $boxes 1] xMin])}]]
    set sum 0.0
    set count 0
    foreach inst [list $first $second] {
        foreach pin {wen_in ren_in wclk rclk} {
            set box [[$inst findITerm $pin] getBBox]
            set sum [expr {$sum + [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
            incr count
        }
    }
    lappend points [list channel [expr {($x0 + $x1) / 2}] [expr {$sum / $count}] $port]
}

# spare groups
set grid_roles {inv0 INVx1 inv1 INVx1 nand0 NAND2x1 nand1 NAND2x1 nor0 NOR2x1 nor1 NOR2x1 and0 AND2x2 or0 OR2x2
    xor0 XOR2xp5 ao0 AO22x1 oa0 OA22x2 buf0 BUFx4 flop0 SDFHx1 flop1 SDFHx1 tie TIELOx1}
set channel_roles {inv0 INVx1 inv1 INVx1 buf0 BUFx4 nand0 NAND2x1 nor0 NOR2x1 tie TIELOx1}
set spare_cells {}
set groups {}
set group_points {}
set grid_index 0
set file [open $results/spare_groups.txt w]
foreach point $points {
    lassign $point kind x y port
    if {$kind eq "grid"} {
        set group [format "spare_g%02d" $grid_index]
        incr grid_index
        set roles $grid_roles
    } else {
        set group [format "spare_c%02d" $port]
        set roles $channel_roles
    }
    puts $file [format "%s %s %.3f %.3f" $group $kind $x $y]
    dict set group_points $group [list $x $y]
    set members {}
    set width 0
    foreach {role function} $roles {
        set master [$db findMaster ${function}_ASAP7_75t_R]
        if {$master eq "NULL"} {
            error "spare: no master ${function}_ASAP7_75t_R"
        }
        set inst [odb::dbInst_create $block $master ${group}_$role]
        lappend members $inst
        incr width [$master getWidth]
    }
    set left [expr {[dbu $x] - $width / 2}]
    foreach inst $members {
        $inst setLocation $left [expr {[dbu $y] - [[$inst getMaster] getHeight] / 2}]
        $inst setPlacementStatus PLACED
        incr left [[$inst getMaster] getWidth]
    }
    dict set groups $group $members
    lappend spare_cells {*}$members
}
close $file
puts "spare: [dict size $groups] groups ($grid_index on the grid, [expr {[dict size $groups] - $grid_index}] in channels),\
    [llength $spare_cells] cells"

# supply and tie pins first, since a dont_touch cell's pins cannot be connected
global_route -start_incremental -allow_congestion
global_connect
set tied 0
dict for {group members} $groups {
    set net [odb::dbNet_create $block ${group}_low]
    foreach inst $members {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$mterm getIoType] eq "INPUT" || [[$inst getMaster] getName] eq "TIELOx1_ASAP7_75t_R"} {
                $iterm connect $net
                incr tied
            }
        }
    }
}
puts "spare: supply connected, $tied tie and input pins on [dict size $groups] tie nets"

# legalize the spares into the free sites nearest their points
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
set largest 0.0
dict for {group members} $groups {
    lassign [dict get $group_points $group] x y
    foreach inst $members {
        set box [$inst getBBox]
        set distance [expr {hypot([um [expr {([$box xMin] + [$box xMax]) / 2}]] - $x, [um [expr {([$box yMin] + [$box yMax]) / 2}]] - $y)}]
        set largest [expr {max($largest, $distance)}]
    }
}
puts [format "spare: legalized, largest distance of a spare cell from its group's point %.2f um" $largest]

# every start cell keeps its master, place and orientation
proc check_start_cells {when} {
    global block start_cells
    set changed 0
    dict for {name state} $start_cells {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            puts "spare: start cell $name removed"
            incr changed
        } elseif {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne $state} {
            puts "spare: start cell $name changed from $state to\
                [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]"
            incr changed
        }
    }
    if {$changed > 0} {
        error "spare: $changed start cells removed, resized or moved $when"
    }
    puts "spare: every start cell kept its master and place $when"
}
check_start_cells "after legalizing"

# tie nets routed, with the rest of the routing kept
global_route -end_incremental
set route_options [list \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -via_in_pin_bottom_layer M4 \
    -via_in_pin_top_layer M4]
file mkdir $results/reports
detailed_route {*}$route_options -output_drc $results/reports/spare_route_drc.rpt
check_antennas -report_file $results/reports/spare_antenna.rpt

# fill again
filler_placement {FILLER*_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
global_connect
check_placement
check_start_cells "after routing and fill"

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/spare_1_route.spef
foreach corner {slow fast} {
    read_spef -corner $corner $results/spare_1_route.spef
}
report_stage spare_1_route

# dont_touch last, on every spare cell and tie net
foreach inst $spare_cells {
    $inst setDoNotTouch 1
}
dict for {group members} $groups {
    [$block findNet ${group}_low] setDoNotTouch 1
}
puts "spare: dont_touch set on [llength $spare_cells] cells and [dict size $groups] tie nets"

save_stage spare_1_route
