# Hold ECO on the routed block, timed against the extracted mean arrival

source [file dirname [info script]]/../../lib/stage.tcl
set ::clock_tree_built 1
load_stage 8_detail_route

# Hold was repaired on global routes, and the detailed routes move a few
# ends by a picosecond or two. The ends under 1 ps, timed on extracted wires,
# get delay cells here in each mode, and only the new cells are legalised
# and routed.
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics
write_spef $build_dir/9_hold_eco_before.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/9_hold_eco_before.spef
}

# The receiver's hold counts from the register nearest the mean arrival on
# the extracted wires, as sign-off reads it, so the constraints are read again.
read_constraints

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
unset_dont_use $hold_cells
source $flow_dir/speed_grade/receiver.tcl
size_receiver_hold 4.0
repair_hold 1
read_constraints shift
repair_hold 1
read_constraints
set_dont_use $hold_cells

set locked {}
set added 0
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        incr added
    }
}
puts "hold_eco: $added cells added"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental
detailed_route -output_drc $report_dir/9_hold_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_end_iter 64
global_connect

check_supplies
save_stage 9_hold_eco
