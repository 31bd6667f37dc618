# Global routing and repair on routed wires

source [file dirname [info script]]/../lib/stage.tcl
set ::clock_tree_built 1
load_stage 6_cts

# A quarter of each layer is kept back for the router's own detours.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $report_dir/7_congestion.rpt

# Repair on the routed estimate, with the routes kept up to date as cells change
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5
read_constraints shift
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 10
read_constraints
set_dont_use $hold_cells

adopt_fence_cells
detailed_placement
check_placement -verbose
global_route -end_incremental

estimate_parasitics -global_routing
check_constraints $report_dir/7_global_route_setup.txt
check_supplies
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

save_stage 7_global_route
