# Detailed routing

source [file dirname [info script]]/../lib/stage.tcl
set ::clock_tree_built 1
load_stage 7_global_route

detailed_route -output_drc $report_dir/8_route_drc.rpt -bottom_routing_layer M1 -top_routing_layer M7 \
    -droute_end_iter 64

check_supplies
save_stage 8_detail_route
