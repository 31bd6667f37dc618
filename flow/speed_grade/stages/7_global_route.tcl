# Global routing and setup repair on routed wires

source [file dirname [info script]]/../../lib/stage.tcl
set ::clock_tree_built 1
load_stage 6_cts

set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $report_dir/7_congestion.rpt

estimate_parasitics -global_routing

# The port budgets count from the register nearest the mean arrival on
# these wires, not on the placement's.
read_constraints
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 50

# No hold repair here. Release 1.0 padded hold on global routes, and 317 of
# its 427 cells on macro inputs were not needed once routed. Hold is
# repaired once, after detailed routing, on extracted wires.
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
