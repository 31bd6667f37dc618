# Cells and nets of the release 1.0 routed block, against which the ECO stages check

source [file dirname [info script]]/../lib/stage.tcl
source $flow_dir/eco/eco_layout.tcl

read_db $::env(ECO_BASE_DB)
remove_fillers
write_eco_reference $build_dir/eco_reference.txt $::env(ECO_BASE_DB)
