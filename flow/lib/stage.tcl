# Loading and saving the stages of one block

set flow_dir [file dirname [file dirname [info script]]]
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

foreach library {checks fences scan} {
    source $flow_dir/lib/$library.tcl
}

# Procedures for the layout tool's own options (tools/)
source $::env(FLOW_HOOKS)

# Instance name without the escapes that the database keeps (g_seam[2].u_slice/u_ref)
proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

# A stage starts from the database of the one before it, or from the netlist.
proc load_stage {name} {
    global flow_dir
    if {$name ne ""} {
        read_db $::env(BUILD_DIR)/$name.odb
    }
    uplevel #0 [list source $flow_dir/$::env(FLOW_BLOCK)/setup.tcl]
    read_constraints
}

# Delay cells between an input port and its loads, placed beside the port
proc delay_input {port_name master_name count} {
    set block [ord::get_db_block]
    set port [$block findBTerm $port_name]
    set net [$port getNet]
    set loads [$net getITerms]
    set box [[lindex [$port getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set index 0} {$index < $count} {incr index} {
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${port_name}_delay_$index]
        set output [odb::dbNet_create $block ${port_name}_delayed_$index]
        [$cell findITerm A] connect $net
        [$cell findITerm Y] connect $output
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        set net $output
    }
    foreach term $loads {
        $term connect $net
    }
}

proc save_stage {name {def 0}} {
    write_db $::env(BUILD_DIR)/$name.odb
    if {$def} {
        write_def $::env(BUILD_DIR)/$name.def
    }
}
