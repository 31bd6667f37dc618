# Patched database with 100 flops of scan chain 5 restitched into chain 6

source [file dirname [info script]]/../../../flow/lib/stage.tcl
source $flow_dir/eco/eco_spares.tcl
read_db $::env(SPARE_CASE_SOURCE)

proc scan_input {inst} {
    $inst findITerm [expr {[string match DLL* [[$inst getMaster] getName]] ? "D" : "SI"}]
}

# Segment and insertion point
# Both chains hold 1,784 flops in release 1.0, so the move leaves 1,684
# against 1,884, far outside the stage's 5%.
set chains [read_chains 8]
set source_chain [lindex $chains 5]
set target_chain [lindex $chains 6]
set first 400
set count 100
set segment [lrange $source_chain $first [expr {$first + $count - 1}]]
set after_segment [lindex $source_chain [expr {$first + $count}]]
set insert_before [lindex $target_chain 400]
foreach inst [concat $segment [list $after_segment $insert_before]] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        error "spare case: [plain_name $inst] is not a scan flop"
    }
}

# Chain 5 closes over the gap, and chain 6 takes the segment
set segment_data [[scan_input [lindex $segment 0]] getNet]
set segment_end [[scan_input $after_segment] getNet]
set target_data [[scan_input $insert_before] getNet]
foreach {term net} [list [scan_input $after_segment] $segment_data \
                        [scan_input [lindex $segment 0]] $target_data \
                        [scan_input $insert_before] $segment_end] {
    $term disconnect
    $term connect $net
}

set lengths [lmap members [read_chains 8] { llength [chain_flops $members] }]
puts "spare case: chain lengths $lengths"

save_stage eco_1_patch
