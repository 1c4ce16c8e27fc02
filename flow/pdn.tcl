source [file join [file dirname [info script]] common.tcl]

open_stage 2_floorplan
set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails on M1 and M2, straps on M5 to M7 for the cells and the macro rows,
# and a mesh on M8 and M9, which carry power only. The mesh pitch is 10 um
# with VDD and VSS 5 um apart, so stripes of each rail pass through bumps on
# a 50 um grid with VDD and VSS 25 um apart; VDD stripe centres stand 5 um
# from the core's lower left edge.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 4.2
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 4.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays between these layers stand closer than the kit's cut
# spacing, so the cut pitch is set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macro grid
# The macros bring VDD and VSS as M4 bars across their full width every
# 0.768 um. Extra M5 straps over each macro take them up to the core M6
# straps, about four of each rail on a slot buffer and eight on a schedule
# macro.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
    -orient {R0 R180 MX MY} -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
