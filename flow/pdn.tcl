source [file join [file dirname [info script]] common.tcl]

open_stage 2_floorplan
set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails on M1 and M2, straps on M5 to M7 for the cells, and a mesh on M8 and
# M9, which carry power only. The mesh stripes are 2 um wide every 6 um, with
# the 1 um gap that the kit asks beside wide metal, so two or three stripes
# of each rail pass under each 16 um bump pad of the 50 um grids (VDD and VSS
# 25 um apart).
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays between these layers stand closer than the kit's cut
# spacing, so the cut pitch is set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macro grids
# The macros draw five sixths of the workload's power and bring VDD and VSS
# as M4 bars across their full width every 0.768 um. Over the slot buffers,
# whose rows at the north and south edges carried the worst drop, M5 straps
# every 1.08 um pick up the bars, and M6 and M7 straps of the widest size
# those layers allow, every 4.32 um, carry the current up to the mesh. The
# schedule macros in the centre band keep M5 straps every 2.16 um up to the
# core M6 straps, since heavier metal over their columns crowded the
# crossbar's routes there.
define_pdn_grid -name slot_macros -voltage_domains CORE -macro -cells fakeregfile_128x64 \
    -orient {R0 R180 MX MY} -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid slot_macros -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid slot_macros -layer M6 -width 0.544 -spacing 1.616 -pitch 4.32 -offset 0.5
add_pdn_stripe -grid slot_macros -layer M7 -width 0.544 -spacing 1.616 -pitch 4.32 -offset 0.5
add_pdn_connect -grid slot_macros -layers {M4 M5}
add_pdn_connect -grid slot_macros -layers {M5 M6}
add_pdn_connect -grid slot_macros -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid slot_macros -layers {M7 M8}

define_pdn_grid -name schedule_macros -voltage_domains CORE -macro -cells fakeram7_128x64 \
    -orient {R0 R180 MX MY} -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid schedule_macros -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.3
add_pdn_connect -grid schedule_macros -layers {M4 M5}
add_pdn_connect -grid schedule_macros -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
