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

# Setup is repaired to 50 ps here, the last repair, so that a long path's
# sizes and Vt no longer depend on whether it dipped below zero at an
# earlier estimate: a 20-adder sum in the blend unit ended at +37 ps in LVT
# in one layout and +112 ps in SLVT in another of the same RTL.
repair_timing -setup -setup_margin 50

# Hold is repaired here only, once in each mode, to 2 ps beyond the 8 ps of
# hold uncertainty that the constraints already carry. Ends that meet that
# margin get no padding: padded, every narrow end took cells, 2,500 where
# about 900 mend the ends that miss. Shift is repaired on its own, since the
# scan paths and the reset pins there see the tester's clocks.
unset_dont_use $hold_cells
repair_hold 2
read_constraints shift
estimate_parasitics -global_routing
repair_hold 2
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
