source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]

open_stage 3_pdn
set_dont_use $repair_dont_use
free_hold_buffers

# first global placement
set density [flow_setting PLACE_DENSITY 0.70]
global_placement -timing_driven -routability_driven -density $density

# scan chains by location
stitch_scan_chains $results/scan_chains.txt

# a buffer on every data port, so that no port drives or loads logic directly
buffer_ports -inputs -outputs

# electrical repair and legal placement
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_stage place

save_stage 4_place
