# Floorplan, power grid and scan flop swap

source [file dirname [info script]]/../lib/stage.tcl
load_stage ""

source $flow_dir/$::env(FLOW_BLOCK)/floorplan.tcl
swap_scan_flops
global_connect

# The swap replaces every flop, which drops the exceptions that name them.
read_constraints

check_constraints $report_dir/2_floorplan_setup.txt
check_macros
check_supplies -floorplanning
report_design_area

save_stage 2_floorplan 1
