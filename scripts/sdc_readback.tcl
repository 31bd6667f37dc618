# Worst setup and hold of a plain SDC in a fresh timer session at one corner
# sta -exit scripts/sdc_readback.tcl, with the READBACK_* variables that the Makefile sets

set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/scripts/sdc_record.tcl

proc readback {} {
    file delete -force $::env(READBACK_RESULT)
    set corner $::env(READBACK_CORNER)
    if {$corner ni {SS FF}} {
        error "sdc_readback: READBACK_CORNER is SS or FF, not $corner"
    }

    # Libraries of the one corner: LVT and SLVT cells, then the macros' typical view
    set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    foreach vt {LVT SLVT} {
        foreach {family version} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
            set folder $libs
            if {$family eq "SEQ" && [info exists ::env(READBACK_SEQ_DIR)] && $::env(READBACK_SEQ_DIR) ne ""} {
                set folder $::env(READBACK_SEQ_DIR)
            }
            set found [glob -nocomplain $folder/asap7sc7p5t_${family}_${vt}_${corner}_nldm_${version}.lib*]
            if {[llength $found] != 1} {
                error "sdc_readback: no single $family $vt library at $corner in $folder"
            }
            read_liberty [lindex $found 0]
        }
    }
    read_liberty $libs/fakeram_256x128.lib
    read_liberty $libs/fakeram_256x64.lib

    read_verilog $::env(READBACK_NETLIST)
    link_design seam_aligner
    read_spef $::env(READBACK_SPEF)

    # Every line of a plain SDC is a command that the records know.
    set source [open $::env(READBACK_SDC)]
    set text [read $source]
    close $source
    set known [concat current_design [::sdc_record::commands]]
    foreach line [split [string map [list \\\n { }] $text] \n] {
        set line [string trim $line]
        if {$line eq "" || [string match #* $line]} continue
        regexp {^\S+} $line command
        if {$command ni $known} {
            error "sdc_readback: $::env(READBACK_SDC) has a command that is not recorded: [string range $line 0 80]"
        }
    }

    # Queries fail on no match, where the timer would only warn and drop the constraint.
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::loose_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::loose_QUERY {*}$args]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                error "sdc_readback: QUERY $args matches nothing"
            }
            return $found
        }]
    }
    ::sdc_record::start
    read_sdc $::env(READBACK_SDC)
    ::sdc_record::stop
    foreach query $queries {
        rename ::$query ""
        rename ::loose_$query ::$query
    }
    if {[info exists ::env(READBACK_RECORD)]} {
        ::sdc_record::write $::env(READBACK_RECORD)
    }

    # Slacks in ns, as sign-off gives them
    set ns [expr {[sta::time_ui_sta 1] * 1e9}]
    set setup [expr {[worst_slack -max] * $ns}]
    set hold [expr {[worst_slack -min] * $ns}]
    report_checks -path_delay max -digits 4
    report_checks -path_delay min -digits 4
    set result [open $::env(READBACK_RESULT) w]
    puts $result [format "setup_ns %.6f" $setup]
    puts $result [format "hold_ns %.6f" $hold]
    close $result
    puts [format "sdc_readback: %s at %s, setup %.6f ns, hold %.6f ns" [file tail $::env(READBACK_SDC)] $corner $setup $hold]
}

# sta goes on after an error in its script, so every error ends the session here.
if {[catch readback message]} {
    puts "Error: $message"
    exit 1
}
