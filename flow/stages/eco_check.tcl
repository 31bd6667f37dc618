# ECO checks on the files that the environment names, for their bad cases

source [file dirname [info script]]/../lib/stage.tcl
source $flow_dir/eco/eco_layout.tcl
set ::clock_tree_built 1

set checks 0
if {[info exists ::env(ECO_CHECK_REFERENCE)]} {
    read_eco_reference $::env(ECO_CHECK_REFERENCE)
}
if {[info exists ::env(ECO_CHECK_DB)]} {
    read_db $::env(ECO_CHECK_DB)
    load_stage ""
    if {[info exists ::env(ECO_CHECK_REFERENCE)]} {
        check_reference_cells eco_check
        incr checks
    }
    if {[info exists ::env(ECO_CHECK_HOLD_MARGIN)]} {
        foreach corner {slow fast} {
            read_spef -corner $corner $::env(ECO_CHECK_SPEF)
        }
        check_hold eco_check $::env(ECO_CHECK_HOLD_MARGIN)
        incr checks
    }
}
if {[info exists ::env(ECO_CHECK_ROUTE_REPORT)]} {
    check_route_report eco_check $::env(ECO_CHECK_ROUTE_REPORT)
    incr checks
}
if {!$checks} {
    error "eco_check: no check named"
}
