# Hold ECO on sign-off's parasitics of the routed block, with the receiver's
# cells sized again

source [file dirname [info script]]/../../lib/stage.tcl
set ::clock_tree_built 1
load_stage 10_final

# The flow's own extraction read hold at FF up to 7 ps better than sign-off's
# on the first 2.0 layout, and 54 ends missed there. The repair reads
# sign-off's parasitics of the same layout, one corner at a time.
foreach {corner process} {slow SS fast FF} {
    read_spef -corner $corner $::env(ECO_PARASITICS_DIR)/$process.spef
}

# The port budgets count from the register nearest the mean on these wires.
read_constraints

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# Clock buffers that the TT session listed for slew
set slew_list [open $::env(CLOCK_SLEW_LIST)]
foreach line [split [read $slew_list] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign $line name master
    replace_cell [get_cells $name] $master
    puts "hold_signoff: $name resized to $master for clock slew"
}
close $slew_list
unset_dont_use $hold_cells
source $flow_dir/speed_grade/receiver.tcl
resize_receiver_cells 2.2
repair_hold 2
read_constraints shift
repair_hold 2
read_constraints
set_dont_use $hold_cells

# Release 3.1 balances the receiver's pairs last, and their hold in shift is
# then read again, since the repair above saw them only as sized before.
if {[info exists ::env(RECEIVER_BALANCE)]} {
    balance_receiver_cells
    read_constraints shift
    foreach port [get_ports {rx_valid rx_data* rx_seam* rx_side rx_last}] {
        set hold [port_slack $port min fast]
        if {$hold < 0} {
            error "hold_signoff: [get_full_name $port] misses hold in shift by [format %.1f [expr {-$hold}]] ps"
        }
    }
    read_constraints
}

# Legalise the new cells alone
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
puts "hold_signoff: $added cells added"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental
detailed_route -output_drc $report_dir/11_hold_signoff_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_end_iter 64

# Fill again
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

# Final database, DEF, netlist, parasitics and constraints as read
set final_dir $build_dir/final
file mkdir $final_dir
write_db $final_dir/10_final.odb
write_def $final_dir/10_final.def
write_verilog $final_dir/final.v
write_sdc $final_dir/final.sdc
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics
write_spef $final_dir/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $final_dir/final.spef
}
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
