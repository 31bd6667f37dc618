# A 1.0 cell nudged by one site after the snapshot, which the place check must catch

source [file dirname [info script]]/../../../flow/eco/eco_patch.tcl
read_db $::env(ECO_START_DB)
set kept [eco_snapshot]
set inst [[ord::get_db_block] findInst {u_apb/prdata_q[4]$_DFF_P_}]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 54}] $y
eco_check_places $kept {}
