# Final database and DEF, netlist, parasitics and the constraints as read

source [file dirname [info script]]/../lib/stage.tcl
set ::clock_tree_built 1
load_stage 9_fill

save_stage 10_final 1
write_verilog $build_dir/final.v
write_sdc $build_dir/final.sdc

# Parasitics come last, since extraction drops the router's patches. The
# report reads them back for each corner, as sign-off does.
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics
write_spef $build_dir/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/final.spef
}

report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
