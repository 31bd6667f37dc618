# Clock trees, then timing repair against the built trees

source [file dirname [info script]]/../lib/stage.tcl
load_stage 5_detail_place

source $flow_dir/$::env(FLOW_BLOCK)/clock.tcl

# With the tree built, the chains are stitched again by clock leaf, so that
# few scan hops cross branches of the tree and need hold delay cells.
restitch_by_clock_leaf 8 $build_dir/6_cts_scan_chains.txt

# The port budgets now count from the mean arrival of the built tree.
read_constraints
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1

# Setup first, then hold with the delay cells. Shift is repaired for hold on
# its own, since the scan paths and the reset pins there see the tester's
# clocks. The global route stage repeats both.
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5
read_constraints shift
estimate_parasitics -placement
repair_timing -hold -hold_margin 5

# Repair puts no cell at an input port, and in shift the reset pins reach
# their synchronizers about 40 ps too early against the mean arrival. Each
# gets two delay cells by hand.
delay_input rst_n HB4xp67_ASAP7_75t_L 2
delay_input presetn HB4xp67_ASAP7_75t_L 2
global_connect
read_constraints
set_dont_use $hold_cells

adopt_fence_cells
detailed_placement
check_placement -verbose

estimate_parasitics -placement
check_constraints $report_dir/6_cts_setup.txt
check_macros
check_supplies
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

save_stage 6_cts
