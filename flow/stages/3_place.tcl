# Global placement

source [file dirname [info script]]/../lib/stage.tcl
load_stage 2_floorplan

# The logic takes a quarter of the room that the macros leave, so a target
# density of 0.6 spreads it enough for routing without stretching the paths.
global_placement -timing_driven -routability_driven -density 0.6

# Pins again, now that the cells behind them have places
place_pins -hor_layers M4 -ver_layers M5

estimate_parasitics -placement
check_constraints $report_dir/3_place_setup.txt
check_macros

# Cells are not on their rows before legalisation, so the grid is checked
# for its own shapes and the pins for their nets.
check_supplies -floorplanning
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage 3_place
