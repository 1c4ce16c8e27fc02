source [file join [file dirname [info script]] .. flow common.tcl]

# scratch copy of the spare layout
set base $::env(TRIAL_BASE_DIR)
set ::clock_tree_built 1
read_corners
read_db $base/7_final.odb
read_constraints
set_propagated_clock [all_clocks]
set_wire_values
foreach corner {slow fast} {
    read_spef -corner $corner $base/spare_1_route.spef
}
set block [ord::get_db_block]

# every cell and fill, to be held
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc centre {box} {
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
    expr {hypot([lindex $first 0] - [lindex $second 0], [lindex $first 1] - [lindex $second 1])}
}

# the changed net
# A two-pin net between logic cells (hold buffers aside) near a spare
# group, with at least 200 ps of setup and 20 ps of hold slack, is passed
# through the group's two inverters, so the function stays and the change
# is in metal only.
set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_g\d+)_inv0$} [$inst getName] -> group]} {
        dict set groups $group [centre [$inst getBBox]]
    }
}
set candidates {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [string match spare_* [$net getName]]} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 2 || [llength [$net getBTerms]] != 0} {
        continue
    }
    set driver ""
    set load ""
    foreach iterm $iterms {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            break
        }
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SI SE}} {
            set load $iterm
        }
    }
    if {$driver eq "" || $load eq "" || [string match hold* [[$load getInst] getName]]
        || [string match hold* [[$driver getInst] getName]]} {
        continue
    }
    set from [centre [$driver getBBox]]
    set to [centre [$load getBBox]]
    dict for {group point} $groups {
        if {[distance $from $point] <= 8.0 && [distance $to $point] <= 8.0} {
            dict lappend candidates $group [list $net $driver $load]
            break
        }
    }
}
set chosen ""
foreach group [lsort [dict keys $candidates]] {
    foreach candidate [dict get $candidates $group] {
        lassign $candidate net driver load
        set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        if {$setup >= 200 && $hold >= 20} {
            set chosen [list $group $net $driver $load $setup $hold]
            break
        }
    }
    if {$chosen ne ""} {
        break
    }
}
if {$chosen eq ""} {
    error "trial: no two-pin net with ample slack lies near a spare group"
}
lassign $chosen group net driver load setup hold
set net_name [$net getName]
set load_name [[$load getInst] getName]/[[$load getMTerm] getName]
puts [format "trial: net %s from %s/%s to %s, setup slack %.1f ps, hold slack %.1f ps, through %s_inv0 and %s_inv1" \
    $net_name [[$driver getInst] getName] [[$driver getMTerm] getName] $load_name $setup $hold $group $group]

# A dont_touch cell's pins cannot be connected, so the two inverters and
# their tie net are released for the change and held again after it.
set first [$block findInst ${group}_inv0]
set second [$block findInst ${group}_inv1]
set tie [$block findNet ${group}_low]
$first setDoNotTouch 0
$second setDoNotTouch 0
$tie setDoNotTouch 0

global_route -start_incremental -allow_congestion
[$first findITerm A] disconnect
[$second findITerm A] disconnect
$load disconnect
[$first findITerm A] connect $net
set middle [odb::dbNet_create $block ${group}_trial_a]
[$first findITerm Y] connect $middle
[$second findITerm A] connect $middle
set output [odb::dbNet_create $block ${group}_trial_b]
[$second findITerm Y] connect $output
$load connect $output
foreach changed [list $net $tie] {
    if {[$changed getWire] ne "NULL"} {
        odb::dbWire_destroy [$changed getWire]
    }
}
global_route -end_incremental
detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -via_in_pin_bottom_layer M4 \
    -via_in_pin_top_layer M4 \
    -output_drc $results/reports/trial_route_drc.rpt
check_antennas -report_file $results/reports/trial_antenna.rpt

$first setDoNotTouch 1
$second setDoNotTouch 1
$tie setDoNotTouch 1
puts "trial: dont_touch set again on ${group}_inv0, ${group}_inv1 and ${group}_low"

# every cell and fill in its place
set changed 0
dict for {name state} $start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne $state} {
        incr changed
    }
}
if {$changed > 0 || [llength [$block getInsts]] != [dict size $start_cells]} {
    error "trial: $changed cells changed, [llength [$block getInsts]] cells against [dict size $start_cells]"
}
puts "trial: every cell and fill kept its master and place"

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/trial.spef
foreach corner {slow fast} {
    read_spef -corner $corner $results/trial.spef
}
set pin [get_pins $load_name]
puts [format "trial: after the change, setup slack %.1f ps and hold slack %.1f ps at %s" \
    [get_property $pin slack_max] [get_property $pin slack_min] $load_name]
report_stage trial

write_verilog $results/$design.final.v
write_db $results/7_final.odb
write_def $results/7_final.def
