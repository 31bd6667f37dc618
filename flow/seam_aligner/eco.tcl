# Seam aligner ECO on the routed database

# An ECO starts from the frozen block's 10_final.odb and the parasitics that
# sign-off extracted, changes only what its patch names, and routes the
# touched nets again. Unchanged cells are locked around legalisation so that
# only new and resized cells move.
set block [ord::get_db_block]
set ::clock_tree_built 1

# Parasitics of sign-off, one corner at a time
foreach corner {slow fast} {
    set spef $::env(ECO_PARASITICS_DIR)/$corner.spef
    if {[file exists $spef]} {
        read_spef -corner $corner $spef
    }
}

remove_fillers
global_route -start_incremental

# Edits
# The patch names each cell that it adds or resizes in eco_moved, and
# destroys the wires of every net whose pins it changes.
if {[info exists ::env(ECO_PATCH)]} {
    source $::env(ECO_PATCH)
}

# Legalise the new and resized cells alone
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![info exists ::eco_moved([$inst getName])]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7
global_connect
