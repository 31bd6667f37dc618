# Legalisation, sizing and buffering of the new cells, with the 1.0 cells held

source [file dirname [info script]]/../lib/stage.tcl
source $flow_dir/eco/eco_layout.tcl
set ::clock_tree_built 1
set started [clock milliseconds]
load_stage eco_2_spares
read_eco_reference $build_dir/eco_reference.txt
set snapshot [stage_snapshot]
puts "eco_3_repair: [llength [new_cells]] new cells"

# New cells legal and globally routed
global_route -start_incremental
legalise_new_cells
global_route -end_incremental

# Repair on the routed estimate
# Every 1.0 cell, and every net whose pins are those of 1.0, is dont_touch
# while the repair runs, so that it sizes only new cells and buffers only the
# nets that touch them. Setup is aimed at the 50 ps of the 1.0 repair.
# The copied gates come from synthesis unsized, so a pass of sizing alone
# runs first and buffers go only where sizes fall short.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set held [hold_reference_objects 1]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 50 -skip_buffering
repair_timing -setup -setup_margin 50
legalise_new_cells
global_route -end_incremental
release_objects $held

estimate_parasitics -global_routing
check_reference_cells eco_3_repair
write_stage_record eco_3_repair $snapshot $started
save_stage eco_3_repair
