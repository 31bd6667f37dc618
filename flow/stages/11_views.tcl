# Hand-off views of one corner: Liberty, and the LEF abstract with the slow corner

source [file dirname [info script]]/../lib/stage.tcl
set ::clock_tree_built 1

# The views are written from the functional mode without the ports' driving
# cells, which would else be counted into every arc of the model.
set ::env(VIEW_WITHOUT_DRIVERS) 1
read_db $build_dir/10_final.odb
uplevel #0 [list source $flow_dir/$::env(FLOW_BLOCK)/setup.tcl]
read_constraints func
foreach extracted {slow fast} {
    read_spef -corner $extracted $build_dir/final.spef
}
set corner $::env(VIEW_CORNER)

write_timing_model -corner $corner -library_name seam_aligner_$corner $build_dir/views/seam_aligner_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/views/seam_aligner.lef
}
