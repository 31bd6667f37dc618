# Filler and decap cells of the ECO block, placed as in the 1.0 fill

source [file dirname [info script]]/../lib/stage.tcl
source $flow_dir/eco/eco_layout.tcl
set ::clock_tree_built 1
set started [clock milliseconds]
load_stage eco_5_hold
read_eco_reference $build_dir/eco_reference.txt
set snapshot [stage_snapshot]

set filler_cells {}
foreach vt {L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend filler_cells ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies

foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/eco_5_hold.spef
}
check_reference_cells eco_6_fill
write_stage_record eco_6_fill $snapshot $started
save_stage eco_6_fill
