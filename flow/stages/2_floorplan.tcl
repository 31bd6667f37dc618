# Floorplan, power grid and scan flop swap

source [file dirname [info script]]/../lib/stage.tcl
load_stage ""

source $flow_dir/$::env(FLOW_BLOCK)/floorplan.tcl
swap_scan_flops

# A buffer at every port that switches, so that the outside sees one known
# pin and the inside is driven by a cell of ours. buffer_ports leaves out the
# inputs held by case analysis, of which scan_en gets its own tree later.
buffer_ports -inputs -outputs
delay_input test_mode BUFx2_ASAP7_75t_L 1
global_connect

# The swap replaces every flop, which drops the exceptions that name them.
read_constraints

check_constraints $report_dir/2_floorplan_setup.txt
check_macros
check_supplies -floorplanning
report_design_area

save_stage 2_floorplan 1
