# Spare-cell groups and the splicing of new scan flops into the chains

proc to_um {dbu} { ord::dbu_to_microns $dbu }

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {[to_um [expr {[$box xMin] + [$box xMax]}]] / 2.0}] [expr {[to_um [expr {[$box yMin] + [$box yMax]}]] / 2.0}]
}

# Logic cells: every standard cell but fill, taps, ties and spares
proc logic_cell {inst} {
    if {[[$inst getMaster] getType] ne "CORE"} {
        return 0
    }
    expr {![string match spare_* [$inst getName]]}
}

# Logic cell centres on a 1 um grid, each place counted once
proc logic_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![logic_cell $inst]} continue
        lassign [inst_centre $inst] x y
        dict set places [list [expr {round($x)}] [expr {round($y)}]] 1
    }
    dict keys $places
}

# Free x intervals of the core at height y, between the macros that cross it
proc free_intervals {macros left right y} {
    set crossing {}
    foreach box $macros {
        lassign $box x1 y1 x2 y2
        if {$y >= $y1 && $y <= $y2} {
            lappend crossing [list $x1 $x2]
        }
    }
    set intervals {}
    set x $left
    foreach span [lsort -real -index 0 $crossing] {
        lassign $span x1 x2
        if {$x1 - $x > 1.0} {
            lappend intervals [list $x $x1]
        }
        set x [expr {max($x, $x2)}]
    }
    if {$right - $x > 1.0} {
        lappend intervals [list $x $right]
    }
    return $intervals
}

# x extent of the places inside an interval and a band of heights
proc place_extent {places x1 x2 y1 y2} {
    set low ""
    set high ""
    foreach place $places {
        lassign $place x y
        if {$x < $x1 || $x >= $x2 || $y < $y1 || $y >= $y2} continue
        if {$low eq "" || $x < $low} {
            set low $x
        }
        if {$high eq "" || $x > $high} {
            set high $x
        }
    }
    list $low $high
}

# Group sites
# The macro band leaves free columns 86 um tall (the channels and a strip at
# each end), and in a 15 um column one group reaches only about 55 um of that
# height, so each column gets two. The upper one sits low enough to reach the
# cells over the neighbouring macros' top edges, a macro width and half a
# channel to the side. Each takes the middle of the logic in its half of the
# column, because the end strips widen at the foot of the band. Below the
# band, a middle row under the macro pairs meets the lower column groups and
# a bottom row in triangles, at the pitch of the channels. The bottom row sits
# as high as the core's lower edge allows at that pitch, and its groups are
# spread evenly over the logic in each gap between the pyramid macros. Sites
# that no logic cell needs are dropped, those that serve fewest cells first.
# With split_wide, a column whose logic is wider than a channel gets a site
# for each channel width of it, as the end strips of an unrouted placement
# need. With fill_gaps, logic that no row site reaches gets a site of its own
# instead of stopping the stage.
proc spare_sites {radius {split_wide 0} {fill_gaps 0}} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set left [to_um [$core xMin]]
    set bottom [to_um [$core yMin]]
    set right [to_um [$core xMax]]
    set top [to_um [$core yMax]]
    set middle [expr {($bottom + $top) / 2.0}]

    set north {}
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set bounds [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
        lappend macros $bounds
        if {[lindex $bounds 3] > $middle} {
            lappend north $bounds
        }
    }
    if {[llength $north] == 0} {
        error "spares: no macro band in the upper half of the core"
    }
    set band_bottom [tcl::mathfunc::min {*}[lmap box $north { lindex $box 1 }]]
    set macro_width [expr {[lindex $north 0 2] - [lindex $north 0 0]}]

    set columns [free_intervals $north $left $right [expr {$band_bottom + 1.0}]]
    set channels [lmap span $columns {
        if {[lindex $span 0] <= $left || [lindex $span 1] >= $right} continue
        set span
    }]
    if {[llength $channels] < 2} {
        error "spares: the macro band has [llength $channels] channels, not two or more"
    }
    set first_channel [expr {([lindex $channels 0 0] + [lindex $channels 0 1]) / 2.0}]
    set last_channel [expr {([lindex $channels end 0] + [lindex $channels end 1]) / 2.0}]
    set pitch [expr {($last_channel - $first_channel) / ([llength $channels] - 1)}]
    set half_channel [expr {([lindex $channels 0 1] - [lindex $channels 0 0]) / 2.0}]

    set column_reach [expr {sqrt($radius ** 2 - $half_channel ** 2)}]
    set top_row [expr {$top - sqrt($radius ** 2 - ($half_channel + $macro_width) ** 2)}]
    set low_row [expr {$top_row - 2.0 * $column_reach}]
    set bottom_row [expr {$bottom + sqrt($radius ** 2 - ($pitch / 2.0) ** 2)}]
    set middle_row [expr {($low_row + $bottom_row) / 2.0}]
    set rise [expr {$low_row - $middle_row}]
    if {$rise > $radius + sqrt($radius ** 2 - ($pitch / 2.0) ** 2)} {
        error [format "spares: rows %.1f um apart leave gaps at a pitch of %.1f um" $rise $pitch]
    }
    puts [format "spares: pitch %.2f um, rows at %.1f, %.1f, %.1f and %.1f um" \
              $pitch $top_row $low_row $middle_row $bottom_row]

    set places [logic_places]
    set sites {}
    set split [expr {($top_row + $low_row) / 2.0}]
    foreach span $columns {
        foreach {y y1 y2} [list $top_row $split $top $low_row $low_row $split] {
            lassign [place_extent $places {*}$span $y1 $y2] low high
            if {$low eq ""} continue
            set count 1
            if {$split_wide} {
                set count [expr {max(1, int(ceil(($high - $low) / (2.0 * $half_channel))))}]
            }
            for {set k 0} {$k < $count} {incr k} {
                lappend sites [list [expr {$low + ($high - $low) * ($k + 0.5) / $count}] $y]
            }
        }
    }
    for {set k [expr {int(floor(($left - $first_channel) / $pitch)) - 1}]} {1} {incr k} {
        set x [expr {$first_channel + ($k + 0.5) * $pitch}]
        if {$x > $right + $pitch / 2.0} break
        if {$x < $left - $pitch / 2.0} continue
        lappend sites [list [expr {min(max($x, $left + 2.0), $right - 2.0)}] $middle_row]
    }
    foreach span [free_intervals $macros $left $right $bottom_row] {
        lassign [place_extent $places {*}$span $bottom $middle_row] low high
        if {$low eq ""} continue
        set count [expr {max(1, int(ceil(($high - $low) / $pitch)))}]
        for {set k 0} {$k < $count} {incr k} {
            lappend sites [list [expr {$low + ($high - $low) * ($k + 0.5) / $count}] $bottom_row]
        }
    }
    foreach site $sites {
        lassign $site x y
        foreach box $macros {
            lassign $box x1 y1 x2 y2
            if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
                error [format "spares: site %.1f %.1f lies on a macro" $x $y]
            }
        }
    }

    # Coverage of each place, then pruning
    set limit [expr {$radius ** 2}]
    set served [dict create]
    set count [dict create]
    foreach place $places {
        lassign $place px py
        set covering 0
        for {set index 0} {$index < [llength $sites]} {incr index} {
            lassign [lindex $sites $index] sx sy
            if {($px - $sx) ** 2 + ($py - $sy) ** 2 <= $limit} {
                dict lappend served $index $place
                incr covering
            }
        }
        if {$covering == 0 && $fill_gaps} {
            # A place that the rows miss gets a site of its own.
            lappend sites $place
            puts [format "spares: a site added at %s um, which no row site reaches" $place]
            dict lappend served [expr {[llength $sites] - 1}] $place
            set covering 1
        }
        if {$covering == 0} {
            error [format "spares: no site within %.1f um of the logic at %s um" $radius $place]
        }
        dict set count $place $covering
    }
    set kept {}
    for {set index 0} {$index < [llength $sites]} {incr index} {
        lappend kept $index
    }
    while {1} {
        set candidate ""
        foreach index $kept {
            set cells [expr {[dict exists $served $index] ? [dict get $served $index] : {}}]
            set needed 0
            foreach place $cells {
                if {[dict get $count $place] == 1} {
                    set needed 1
                    break
                }
            }
            if {!$needed && ($candidate eq "" || [llength $cells] < [lindex $candidate 1])} {
                set candidate [list $index [llength $cells]]
            }
        }
        if {$candidate eq ""} break
        set index [lindex $candidate 0]
        if {[dict exists $served $index]} {
            foreach place [dict get $served $index] {
                dict incr count $place -1
            }
        }
        set kept [lsearch -all -inline -not -exact $kept $index]
    }
    puts "spares: [llength $kept] of [llength $sites] sites kept"
    lmap index $kept { lindex $sites $index }
}

# Spare group
# Two rows around the site: the flops and the low tie below, the gates and
# the high tie above. The low tie holds every gate input but the NAND's and
# both flops' D, and the high tie holds the NAND's. Outputs stay open.
set spare_gates {
    nand2 NAND2x1_ASAP7_75t_L
    nor2 NOR2x1_ASAP7_75t_L
    inv INVx1_ASAP7_75t_L
    buf BUFx2_ASAP7_75t_L
    ao22 AO22x1_ASAP7_75t_L
    xor2 XOR2x1_ASAP7_75t_L
}
set spare_flop SDFHx1_ASAP7_75t_L

proc place_row {cells x y} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site [ord::microns_to_dbu 0.054]
    set width 0
    foreach cell $cells {
        incr width [[$cell getMaster] getWidth]
    }
    set start [expr {[ord::microns_to_dbu $x] - $width / 2}]
    set start [expr {max([$core xMin], min($start, [$core xMax] - $width))}]
    set start [expr {[$core xMin] + (($start - [$core xMin]) / $site) * $site}]
    set row [ord::microns_to_dbu 0.27]
    set y [expr {[$core yMin] + (([ord::microns_to_dbu $y] - [$core yMin]) / $row) * $row}]
    foreach cell $cells {
        $cell setLocation $start $y
        $cell setPlacementStatus PLACED
        incr start [[$cell getMaster] getWidth]
    }
}

proc make_spare_group {group x y} {
    global spare_gates spare_flop
    set block [ord::get_db_block]
    set low [new_cell TIELOx1_ASAP7_75t_L spare_${group}_tielo]
    set high [new_cell TIEHIx1_ASAP7_75t_L spare_${group}_tiehi]
    set low_net [new_net spare_${group}_tielo_net]
    set high_net [new_net spare_${group}_tiehi_net]
    [$low findITerm L] connect $low_net
    [$high findITerm H] connect $high_net

    set gates {}
    foreach {name master} $spare_gates {
        set gate [new_cell $master spare_${group}_$name]
        foreach term [$gate getITerms] {
            if {![$term isInputSignal]} continue
            $term connect [expr {$name eq "nand2" ? $high_net : $low_net}]
        }
        lappend gates $gate
    }
    set flops {}
    foreach index {0 1} {
        set flop [new_cell $spare_flop spare_${group}_flop$index]
        [$flop findITerm D] connect $low_net
        [$flop findITerm QN] connect [new_net spare_${group}_flop${index}_qn]
        lappend flops $flop
    }
    place_row [concat $flops [list $low]] $x [expr {$y - 0.27}]
    place_row [concat $gates [list $high]] $x $y
    foreach cell [concat $gates [list $low $high]] {
        set_dont_touch [$cell getName]
    }
    list [concat $gates [list $low $high]] $flops
}

# Spare cells in a fence join its group, or legalisation pushes them out.
proc join_fences {cells} {
    set block [ord::get_db_block]
    foreach cell $cells {
        lassign [$cell getLocation] x y
        foreach group [$block getGroups] {
            set region [$group getRegion]
            if {$region eq "NULL"} continue
            foreach box [$region getBoundaries] {
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                    $group addInst $cell
                }
            }
        }
    }
}

# Scan chains
# Each chain is read from its scan input gate through the cells that launch
# each member's scan data. A flop whose SI is open or its own QN is on no
# chain yet.
proc unstitched {inst} {
    set si [[$inst findITerm SI] getNet]
    expr {$si eq "NULL" || $si eq [[$inst findITerm QN] getNet]}
}

proc read_chains {chain_count} {
    set block [ord::get_db_block]
    set next [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            if {[unstitched $inst]} continue
            set input [$inst findITerm SI]
        } elseif {[string match DLL* $master]} {
            set input [$inst findITerm D]
        } else {
            continue
        }
        set launcher [scan_launcher [$input getNet]]
        if {$launcher eq ""} {
            error "spares: no flop or scan input reaches the scan data of [plain_name $inst]"
        }
        if {[dict exists $next $launcher]} {
            error "spares: [plain_name $launcher] launches two chain members"
        }
        dict set next $launcher $inst
    }
    set chains {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set cell [$block findInst scan_in_gate_$chain]
        if {$cell eq "NULL"} {
            error "spares: chain $chain has no scan input gate"
        }
        set members {}
        while {[dict exists $next $cell]} {
            set cell [dict get $next $cell]
            lappend members $cell
        }
        lappend chains $members
    }
    return $chains
}

proc chain_flops {members} {
    lmap inst $members {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set inst
    }
}

# Neighbouring flops of a chain on one clock leaf, by leaf net
# A leaf that the clock port reaches through buffers alone, with no clock
# gate on the way
proc free_running {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return 1
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return 0
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

proc leaf_pairs {chains} {
    set pairs [dict create]
    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
        set members [lindex $chains $chain]
        for {set index 0} {$index < [llength $members] - 1} {incr index} {
            set first [lindex $members $index]
            set second [lindex $members [expr {$index + 1}]]
            if {![string match SDFH* [[$first getMaster] getName]]} continue
            if {![string match SDFH* [[$second getMaster] getName]]} continue
            set leaf [[$first findITerm CLK] getNet]
            if {$leaf ne [[$second findITerm CLK] getNet]} continue
            dict lappend pairs [$leaf getName] [list $chain $first $second]
        }
    }
    return $pairs
}

# A new clock gate's branch has no chain flops of its own, so its flops
# are spliced beside the flops of the leaf that clocks the gate.
proc anchor_leaf {net pairs} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        if {[dict exists $pairs [$net getName]]} {
            return [$net getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

proc nearest_pair {candidates x y} {
    set best ""
    foreach candidate $candidates {
        lassign [inst_centre [lindex $candidate 1]] px py
        set distance [expr {hypot($px - $x, $py - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $candidate $distance]
        }
    }
    return $best
}

proc run_centre {run} {
    set x 0.0
    set y 0.0
    foreach inst $run {
        lassign [inst_centre $inst] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    list [expr {$x / [llength $run]}] [expr {$y / [llength $run]}]
}

# Splicing
# A run of new flops goes between two neighbours of a chain: the first
# takes the scan data that reached the second neighbour, each takes the QN
# of the one before, and the second neighbour takes the last one's QN. SDFH
# has only QN, so every flop inverts the scan data, and the chain report's
# length tells the bench whether a chain inverts. No inverter goes on the
# path to restore the polarity.
proc splice_runs {chains insertions} {
    set result {}
    foreach members $chains {
        set order {}
        for {set index 0} {$index < [llength $members]} {incr index} {
            set inst [lindex $members $index]
            lappend order $inst
            if {![dict exists $insertions [$inst getName]]} continue
            set second [lindex $members [expr {$index + 1}]]
            set second_input [$second findITerm SI]
            set data [$second_input getNet]
            foreach run [dict get $insertions [$inst getName]] {
                foreach flop $run {
                    set input [$flop findITerm SI]
                    $input disconnect
                    $input connect $data
                    set data [[$flop findITerm QN] getNet]
                    if {[[$flop findITerm SE] getNet] eq "NULL"} {
                        [$flop findITerm SE] connect [[$second findITerm SE] getNet]
                    }
                    lappend order $flop
                }
            }
            $second_input disconnect
            $second_input connect $data
        }
        lappend result $order
    }
    return $result
}

proc write_chain_report {chains path} {
    set lines {}
    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
        set flops [chain_flops [lindex $chains $chain]]
        lappend lines [format "chain %d flops %d first %s last %s" $chain [llength $flops] \
                           [plain_name [lindex $flops 0]] [plain_name [lindex $flops end]]]
    }
    set file [open $path w]
    puts $file [join $lines \n]
    close $file
}
