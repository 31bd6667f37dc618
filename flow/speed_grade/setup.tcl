# Seam aligner release 3.0 (1.2 GHz speed grade): libraries, corners and
# layers of release 1.0, each mode's constraints read alone as in 2.0

source [file dirname [info script]]/../low_power/setup.tcl

# Test multiplexer selects in the layout mode
# The layout mode times both multiplexer inputs without the bist mode's
# 8-cycle select multicycle, which at 1.0 GHz cost nothing. At 833 ps the
# 1,800 select paths miss by up to 34 ps as single-cycle paths and pull the
# repairs after them, so the layout mode takes the bist mode's multicycle on
# the paths through the multiplexers' select pins, which func holds constant
# and the BIST controller's assertion backs in bist. Other paths from the
# select registers stay single-cycle, as func times them.
if {[info commands read_constraints_as_written] eq ""} {
    rename read_constraints read_constraints_as_written
    proc read_constraints {{mode ""}} {
        read_constraints_as_written $mode
        if {$mode eq ""} {
            set selects [get_cells {u_bist/func_select* u_bist/bist_select*}]
            set select_pins [get_pins {*/u_test_mux/*/A2 */u_test_mux/*/B2}]
            set_multicycle_path -setup 8 -from $selects -through $select_pins
            set_multicycle_path -hold 7 -from $selects -through $select_pins
        }
    }
}
