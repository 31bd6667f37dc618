# Clock tree insertion and skew per corner, registers and macro clock pins apart
# openroad -exit scripts/report_clock_tree.tcl, with CLOCK_DB or CLOCK_DEF set, and SPEF_SLOW and SPEF_FAST once extracted

set project_dir [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/asap7

# Layout
if {[info exists ::env(CLOCK_DEF)]} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x128 fakeram_256x64} {
        read_lef $platform/lef/$lef.lef
    }
    read_def $::env(CLOCK_DEF)
} elseif {[info exists ::env(CLOCK_DB)]} {
    read_db $::env(CLOCK_DB)
} else {
    error "report_clock_tree: set CLOCK_DB or CLOCK_DEF"
}

# Corners and libraries of the flow
source $project_dir/flow/seam_aligner/setup.tcl

# Constraints
# The functional mode is read with the tree propagated. Shift and BIST use the
# same tree, so their insertion is the same.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
if {[info exists ::env(SDC_FILE)]} {
    read_sdc $::env(SDC_FILE)
} else {
    read_sdc $project_dir/constraints/seam_aligner.sdc
}
set_propagated_clock [all_clocks]

# Parasitics
set corners {slow fast}
set spef_files {}
foreach corner $corners {
    set variable SPEF_[string toupper $corner]
    if {[info exists ::env($variable)]} {
        lappend spef_files $corner $::env($variable)
    }
}
if {[llength $spef_files] == 2 * [llength $corners]} {
    foreach {corner file} $spef_files {
        read_spef -corner $corner $file
    }
    set parasitics "extracted"
} elseif {[llength $spef_files] == 0} {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
} else {
    error "report_clock_tree: give SPEF_SLOW and SPEF_FAST together"
}

# Sinks
# all_registers also returns the macros' clock pins, which are sorted out by
# master here. Clock gates are part of the tree, not sinks.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_masters [[$inst getMaster] getName]
    }
}

# Late arrival of the rising clock edge at a sink, or "" if it has none
# OpenROAD's with_output_to_variable runs its body in its own scope, so the
# command goes in as a list with the values already in place.
proc late_arrival {pin corner clock} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
        return $late
    }
    return ""
}

proc summary {values} {
    if {[llength $values] == 0} {
        return [list 0 - - - -]
    }
    set sorted [lsort -real $values]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list [llength $values] [format %.1f $low] [format %.1f $mean] [format %.1f $high] [format %.1f [expr {$high - $low}]]]
}

# Table
puts "Clock tree, late arrivals in ps, parasitics $parasitics"
puts [format "%-6s %-6s %-10s %7s %8s %8s %8s %8s" corner clock sinks count min mean max skew]
set lead_lines {}
foreach corner $corners {
    foreach clock_object [all_clocks] {
        set clock [get_name $clock_object]
        set arrivals [dict create registers {} macros {}]
        foreach pin [all_registers -clock $clock_object -clock_pins] {
            set group registers
            if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
                set group macros
            }
            set late [late_arrival $pin $corner $clock]
            if {$late ne ""} {
                dict lappend arrivals $group $late
            }
        }
        foreach group {registers macros} {
            set values [dict get $arrivals $group]
            if {$group eq "macros" && [llength $values] == 0} {
                continue
            }
            puts [format "%-6s %-6s %-10s %7s %8s %8s %8s %8s" $corner $clock $group {*}[summary $values]]
        }
        set register_mean [lindex [summary [dict get $arrivals registers]] 2]
        set macro_mean [lindex [summary [dict get $arrivals macros]] 2]
        if {$macro_mean ne "-" && $register_mean ne "-"} {
            lappend lead_lines [format "%s %s: macro clock pins lead the registers' mean by %.1f ps" \
                $corner $clock [expr {$register_mean - $macro_mean}]]
        }
    }
}
foreach line $lead_lines {
    puts $line
}
