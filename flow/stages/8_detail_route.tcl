# Detailed routing

source [file dirname [info script]]/../lib/stage.tcl
set ::clock_tree_built 1
load_stage 7_global_route

# The detailed router keeps to the global router's layers, M2 and up. Given M1, it
# joins two M2 tracks by an M1 jumper across an input pin's gate-contact stub,
# which leaves the cell's V0 narrower than the metal around it (V0.M1.AUX.3).
# The router cannot see that rule, because the LEF has no V0.
detailed_route -output_drc $report_dir/8_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_end_iter 64

check_supplies
save_stage 8_detail_route
