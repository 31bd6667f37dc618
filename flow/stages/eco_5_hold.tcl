# Hold ECO on the extracted wires, with delay cells and new cells alone

source [file dirname [info script]]/../lib/stage.tcl
source $flow_dir/eco/eco_layout.tcl
set ::clock_tree_built 1
set started [clock milliseconds]
load_stage eco_4_route
read_eco_reference $build_dir/eco_reference.txt
set snapshot [stage_snapshot]
set checked_modes {func shift bist}
set repaired_modes [linsert $checked_modes 0 layout]

# Rounds of repair, legalisation and routing until no mode misses hold
# Every 1.0 cell is dont_touch during the repair, so that hold is mended by
# new delay cells and by sizing new cells only. The ends that the repair
# leaves (RSZ-0064) get a delay cell each in front of their pin.
proc missed_hold_ends {mode} {
    read_constraints $mode
    set pins [dict create]
    foreach end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
        set pin [get_property $end endpoint]
        dict set pins [get_full_name $pin] $pin
    }
    return $pins
}

set round 0
while 1 {
    incr round
    read_extraction $build_dir/eco_5_hold_round_$round.spef
    set missed [dict create]
    foreach mode $checked_modes {
        set missed [dict merge $missed [missed_hold_ends $mode]]
    }
    read_constraints
    puts "eco_5_hold: round $round, [dict size $missed] ends miss hold"
    if {![dict size $missed]} break
    if {$round > 3} {
        error "eco_5_hold: [dict size $missed] ends still miss hold after 3 rounds, first [lindex [dict keys $missed] 0]"
    }

    set held [hold_reference_objects 0]
    global_route -start_incremental
    unset_dont_use $hold_cells
    foreach mode $repaired_modes {
        read_constraints $mode
        repair_hold 1
    }
    foreach mode $checked_modes {
        dict for {name pin} [missed_hold_ends $mode] {
            insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins $pin \
                -buffer_name eco_hold_$round -net_name eco_hold_net_$round
        }
    }
    read_constraints
    set_dont_use $hold_cells
    legalise_new_cells
    global_route -end_incremental
    release_objects $held

    detailed_route -output_drc $report_dir/eco_5_hold_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
        -droute_end_iter 64
    check_route_report eco_5_hold $report_dir/eco_5_hold_drc.rpt
    global_connect
}
file copy -force $build_dir/eco_5_hold_round_$round.spef $build_dir/eco_5_hold.spef

check_supplies
check_reference_cells eco_5_hold
foreach mode {shift bist} {
    worst_slacks eco_5_hold $mode
}
write_stage_record eco_5_hold $snapshot $started
save_stage eco_5_hold
