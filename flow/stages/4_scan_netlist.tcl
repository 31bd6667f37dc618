# Netlist of the stitched placement

source [file dirname [info script]]/../lib/stage.tcl
load_stage 4_scan

write_verilog $build_dir/4_scan.v
