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

# Setup repair against the built tree. Hold is left to the global route
# stage: repaired here as well, each repair kept its cells and padded ends
# that met, and most of them were not needed once routed.
repair_timing -setup

# Repair puts no cell at an input port, and in shift the reset pins reach
# their synchronizers about 40 ps too early against the mean arrival. Each
# gets two delay cells by hand.
delay_input rst_n HB4xp67_ASAP7_75t_L 2
delay_input presetn HB4xp67_ASAP7_75t_L 2
global_connect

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
