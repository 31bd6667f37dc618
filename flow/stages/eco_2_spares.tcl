# ECO spares: spare-cell groups over the logic area, new scan flops spliced into the chains

source [file dirname [info script]]/../lib/stage.tcl
source $flow_dir/eco/eco_spares.tcl
set ::clock_tree_built 1
load_stage eco_1_patch

set block [ord::get_db_block]
set chain_count 8

# Cells of release 1.0, fill, taps and macros left out
set release_cells 64561

# Cells as the patch left them
set before [dict create]
set latches 0
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    if {[string match DLL* [[$inst getMaster] getName]]} {
        incr latches
    }
}

# Patch flops
# The patch leaves its new flops with SI on their own QN, and names them
# in its list of new cells.
set listed [dict create]
set list_file $report_dir/eco_new_cells.txt
if {![file exists $list_file]} {
    error "spares: no list of the patch's new cells ($list_file)"
}
set file [open $list_file]
foreach line [split [read $file] \n] {
    if {[string match #* [string trim $line]]} continue
    foreach word [regexp -all -inline {\S+} $line] {
        dict set listed [string map {\\ {}} $word] 1
    }
}
close $file
set patch_flops {}
set patch_cells 0
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {[dict exists $listed $name]} {
        incr patch_cells
    }
    if {![string match SDFH* [[$inst getMaster] getName]] || ![unstitched $inst]} continue
    if {![dict exists $listed $name]} {
        error "spares: $name is on no chain and not in $list_file"
    }
    lappend patch_flops $inst
}
puts "spares: the patch lists $patch_cells cells in the database, [llength $patch_flops] of them new scan flops"

# Spare groups
# Sites are laid out for 28.5 um, so that the groups' centres stay within
# 30 um of every logic cell once legalised.
set spare_radius 28.5
set spare_limit 30.0
set sites [spare_sites $spare_radius]
set spare_cells {}
set spare_runs {}
for {set group 0} {$group < [llength $sites]} {incr group} {
    lassign [make_spare_group $group {*}[lindex $sites $group]] gates flops
    lappend spare_cells {*}$gates {*}$flops
    lappend spare_runs $flops
}
join_fences $spare_cells
global_connect

# Legalise the spares alone
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Chains and clock leaves
set chains [read_chains $chain_count]
set lengths_before [lmap members $chains { llength [chain_flops $members] }]
set pairs [leaf_pairs $chains]

# Spare flops go on free-running clk leaves only: behind a clock gate they
# would take an edge only while an unrelated enable is high.
set clk_pairs {}
dict for {leaf candidates} $pairs {
    set flop [lindex $candidates 0 1]
    if {[clock_source [$flop findITerm CLK]] eq "clk" && [free_running [[$flop findITerm CLK] getNet]]} {
        lappend clk_pairs {*}$candidates
    }
}

# Spare flops on the nearest free-running clk leaf, between two of its flops
set insertions [dict create]
set lines {}
for {set group 0} {$group < [llength $spare_runs]} {incr group} {
    set run [lindex $spare_runs $group]
    lassign [run_centre $run] x y
    lassign [nearest_pair $clk_pairs $x $y] pair distance
    lassign $pair chain first second
    set leaf [[$first findITerm CLK] getNet]
    foreach flop $run {
        [$flop findITerm CLK] connect $leaf
    }
    dict lappend insertions [$first getName] $run
    lappend lines [list $group $chain [$leaf getName] [plain_name $first] $distance]
}

# Patch flops, a run for each clock net, beside flops of their own leaf
set patch_runs [dict create]
foreach flop $patch_flops {
    dict lappend patch_runs [[[$flop findITerm CLK] getNet] getName] $flop
}
dict for {net run} $patch_runs {
    set leaf [anchor_leaf [$block findNet $net] $pairs]
    if {$leaf eq ""} {
        error "spares: no chain flops share a clock leaf with [plain_name [lindex $run 0]] (clock net $net)"
    }
    set run [lsort -command {apply {{a b} {
        expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
    }}} $run]
    lassign [run_centre $run] x y
    lassign [nearest_pair [dict get $pairs $leaf] $x $y] pair distance
    lassign $pair chain first second
    dict lappend insertions [$first getName] $run
    puts [format "spares: %d patch flops of %s after %s on chain %d (leaf %s, %.1f um)" \
              [llength $run] $net [plain_name $first] $chain $leaf $distance]
}

set chains [splice_runs $chains $insertions]

# Every scan flop on a chain, no new latch, lengths within 5%
# The chains are read again from the connections, not from the splice.
set chains [read_chains $chain_count]
set lengths [lmap members $chains { llength [chain_flops $members] }]
set on_chains [tcl::mathop::+ {*}$lengths]
set scan_flops 0
set latches_after 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scan_flops
        if {[unstitched $inst]} {
            error "spares: [plain_name $inst] is still on no chain"
        }
    } elseif {[string match DLL* $master]} {
        incr latches_after
    }
}
if {$on_chains != $scan_flops} {
    error "spares: the chains hold $on_chains of $scan_flops scan flops"
}
if {$latches_after != $latches} {
    error "spares: $latches lock-up latches before the splice and $latches_after after"
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest > 1.05 * $shortest} {
    error "spares: chain lengths $lengths differ by more than 5%"
}
puts "spares: chain lengths $lengths_before before and $lengths after, all $scan_flops scan flops on a chain"

# No cell of the patched database moved
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $before $name]} {
        puts "spares: [plain_name $inst] moved"
        incr moved
    }
}
if {$moved > 0 || [dict size $before] + [llength $spare_cells] != [llength [$block getInsts]]} {
    error "spares: $moved cells of the patched database moved, or cells other than spares were added"
}

# Distance to the groups' centres
set farthest 0.0
set centres {}
for {set group 0} {$group < [llength $sites]} {incr group} {
    set cells [lsearch -all -inline -glob [lmap cell $spare_cells { $cell getName }] spare_${group}_*]
    lappend centres [run_centre [lmap name $cells { $block findInst $name }]]
}
foreach inst [$block getInsts] {
    if {![logic_cell $inst]} continue
    lassign [inst_centre $inst] x y
    set nearest ""
    foreach centre $centres {
        set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_cell [plain_name $inst]
    }
}
if {$farthest > $spare_limit} {
    error [format "spares: %s is %.1f um from the nearest group, over %.0f um" $farthest_cell $farthest $spare_limit]
}

# Cells added
set spare_area 0.0
foreach cell $spare_cells {
    set master [$cell getMaster]
    set spare_area [expr {$spare_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}
set added [expr {$patch_cells + [llength $spare_cells]}]
set cell_count 0
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {[string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP}} {
        incr cell_count
    }
}
puts "spares: $cell_count cells, against $release_cells in release 1.0"
if {$added > 0.02 * $release_cells} {
    error "spares: $added cells added by the patch and the spares, over 2% of $release_cells"
}
puts [format "spares: %d groups, %d cells, %.2f um2; farthest logic cell %s at %.1f um; %d cells added with the patch" \
          [llength $sites] [llength $spare_cells] $spare_area $farthest_cell $farthest $added]

# Reports
set file [open $report_dir/spare_groups.txt w]
puts $file "# Generated by flow/stages/eco_2_spares.tcl: spare groups, their centres and where their flops joined the chains"
puts $file [format "# %d groups, %d cells, %.2f um2; farthest logic cell %s at %.1f um" \
                [llength $sites] [llength $spare_cells] $spare_area $farthest_cell $farthest]
puts $file "# group  site_x  site_y  centre_x  centre_y  chain  leaf  after  distance_um"
foreach site $sites centre $centres line $lines {
    lassign $line group chain leaf after distance
    puts $file [format "spare_%-3d %7.2f %7.2f %8.2f %8.2f %d %s %s %.1f" $group {*}$site {*}$centre $chain $leaf $after $distance]
}
close $file
write_chain_report $chains $build_dir/eco_scan_chains.txt

save_stage eco_2_spares 1
write_verilog $build_dir/eco_2_spares.v
