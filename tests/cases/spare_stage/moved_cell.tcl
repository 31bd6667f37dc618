# Patched database with one 1.0 cell unplaced and half a site off its own

source [file dirname [info script]]/../../../flow/lib/stage.tcl
read_db $::env(SPARE_CASE_SOURCE)

# The stage locks only PLACED cells around its legalisation, so this one is
# free to move, and the legaliser must move it back onto the site grid.
set inst [[ord::get_db_block] findInst _088077_]
if {$inst eq "NULL"} {
    error "spare case: no cell _088077_ in $::env(SPARE_CASE_SOURCE)"
}
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 27}] $y
$inst setPlacementStatus UNPLACED
puts "spare case: _088077_ unplaced at [expr {$x + 27}] $y"

save_stage eco_1_patch
