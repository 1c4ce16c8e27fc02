source [file join [file dirname [info script]] common.tcl]

open_stage 5_cts 1
set_dont_use $repair_dont_use
free_hold_buffers

# global route, signals and clocks on M2 to M7
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -congestion_report_file $results/reports/6_congestion.rpt -allow_congestion
estimate_parasitics -global_routing
report_stage 6_global_route

# repair on global routes
# Hold is repaired with 10 ps in hand, because the extracted wires of
# detailed routing took 6.4 ps of a 5 ps margin at the fast corner.
global_route -start_incremental
repair_timing -setup -setup_margin [flow_setting ROUTE_SETUP_MARGIN 5]
repair_timing -hold -hold_margin [flow_setting ROUTE_HOLD_MARGIN 10]
detailed_placement
global_route -end_incremental

# detailed route, M1 to M7 only
# The macro pins are 24 nm squares on M4; vias kept inside them spare the
# patches that would else reach the macros' own supply bars.
detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -via_in_pin_bottom_layer M4 \
    -via_in_pin_top_layer M4 \
    -output_drc $results/reports/6_route_drc.rpt

# antennas and fill
check_antennas -report_file $results/reports/6_antenna.rpt
# every threshold has its own site, so each gets its own fillers
filler_placement {FILLER*_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
global_connect
check_placement

save_stage 6_route
