# Scan stitching by location, lock-up latches and the scan enable tree

source [file dirname [info script]]/../lib/stage.tcl
load_stage 3_place

stitch_scan_chains 8 $build_dir/4_scan_chains.txt
buffer_scan_enable 12.0 32
buffer_scan_ports BUFx2_ASAP7_75t_L
global_connect

# The new gates and buffers take part in the timing from here on.
read_constraints
estimate_parasitics -placement
check_constraints $report_dir/4_scan_setup.txt
check_macros
check_supplies -floorplanning
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage 4_scan 1
