# Design repair and detailed placement

source [file dirname [info script]]/../lib/stage.tcl
load_stage 4_scan

estimate_parasitics -placement
repair_design

# Setup repair while the cells can still move, so that legalisation starts
# from a placement that meets the clock
repair_timing -setup

adopt_fence_cells
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
check_constraints $report_dir/5_detail_place_setup.txt
check_macros
check_supplies
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage 5_detail_place
