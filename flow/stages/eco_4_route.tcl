# Routing of the nets that the ECO changed, on the 1.0 routes

source [file dirname [info script]]/../lib/stage.tcl
source $flow_dir/eco/eco_layout.tcl
set ::clock_tree_built 1
set started [clock milliseconds]
load_stage eco_3_repair
read_eco_reference $build_dir/eco_reference.txt
set snapshot [stage_snapshot]

# Changed nets lose their wires, and the global router routes them again.
set nets [changed_nets]
global_route -start_incremental
set destroyed 0
foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
global_route -end_incremental
puts "eco_4_route: [llength $nets] changed nets to route, $destroyed wires destroyed"

# Detailed routing with the options of the 1.0 route
detailed_route -output_drc $report_dir/eco_4_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_end_iter 64

# Rerouted long nets can break the antenna rules again.
set antenna_rounds 0
while {[check_antennas -report_file $report_dir/eco_4_route_antennas.rpt] > 0} {
    if {[incr antenna_rounds] > 3} {
        error "eco_4_route: antenna violations left after 3 rounds (see $report_dir/eco_4_route_antennas.rpt)"
    }
    repair_antennas
    detailed_route -output_drc $report_dir/eco_4_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
        -droute_end_iter 64
}
check_route_report eco_4_route $report_dir/eco_4_route_drc.rpt
check_supplies

read_extraction $build_dir/eco_4_route.spef
check_reference_cells eco_4_route
write_stage_record eco_4_route $snapshot $started
save_stage eco_4_route
