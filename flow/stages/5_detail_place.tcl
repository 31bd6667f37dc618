# Design repair and detailed placement

source [file dirname [info script]]/../lib/stage.tcl
load_stage 4_scan

estimate_parasitics -placement
repair_design

# Setup repair while the cells can still move, so that legalisation starts
# from a placement that meets the clock
repair_timing -setup

# The setup repair pads hold as well, against ideal clocks and the macros'
# 50 ps hold time, which the tree and the macro branch change. Those cells go
# again: hold is repaired once, on the built tree and routed wires.
set early_hold {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
        lappend early_hold [$inst getName]
    }
}
if {[llength $early_hold] > 0} {
    remove_buffers {*}$early_hold
}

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
