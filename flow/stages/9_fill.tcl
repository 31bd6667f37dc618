# Filler and decap cells

source [file dirname [info script]]/../lib/stage.tcl
set ::clock_tree_built 1
load_stage 9_hold_eco

# SLVT cells need SLVT fillers beside them, so both flavours are offered.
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

save_stage 9_fill
