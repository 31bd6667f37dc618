# Scan: flop swap after the floorplan, stitching by location after global placement

# DFFHQNxN and SDFHxN share CLK, D and QN. The database swaps a master only
# for one with the same pins, so each flop is made anew under its own name
# with its three nets. SE goes to scan_en at once, and SI loops back from the
# flop's own QN until the stitching, so that no pin is left untimed.
proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL)$} $master_name -> size vt]} {
        return SDFHx${size}_ASAP7_75t_$vt
    }
    return ""
}

proc swap_scan_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_en [[$block findBTerm scan_en] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq ""} continue
        set name [$inst getName]
        set group [$inst getGroup]
        set nets {}
        foreach pin {CLK D QN} {
            lappend nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
        if {$scan eq "NULL"} {
            error "scan: cannot make $name a $twin"
        }
        foreach {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        if {$group ne "NULL"} {
            $group addInst $scan
        }
        set output [$scan findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [new_net scan_q_[$scan getId]]
        }
        [$scan findITerm SI] connect [$output getNet]
        [$scan findITerm SE] connect $scan_en
        incr swapped
    }
    foreach inst [$block getInsts] {
        if {[string match DFF* [[$inst getMaster] getName]]} {
            error "scan: [$inst getName] has no scan twin"
        }
    }
    puts "scan: $swapped flip-flops swapped for scan flops"
}

# Clock port behind a clock pin, through clock gates and buffers
proc clock_source {term} {
    set net [$term getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
        foreach port [$net getBTerms] {
            return [$port getName]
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
    error "scan: no clock port reaches [[$term getInst] getName]"
}

proc place_near {inst terms} {
    set x 0
    set y 0
    foreach term $terms {
        lassign [[$term getInst] getLocation] tx ty
        incr x $tx
        incr y $ty
    }
    set count [llength $terms]
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
}

proc new_cell {master_name name} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    if {$inst eq "NULL"} {
        error "scan: cannot create $name"
    }
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "scan: cannot create net $name"
    }
    return $net
}

# The RTL ties the scan outputs low through a tie cell and port buffers,
# which are left without loads once the chains drive the ports.
proc remove_dead_drivers {net} {
    if {[$net getBTermCount] > 0} return
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} return
    }
    set driver [$net getFirstOutput]
    set inputs {}
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} return
        foreach term [$inst getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                lappend inputs [$term getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_dead_drivers $input
    }
}

# Scan order
# The flops are ordered along a serpentine of horizontal strips, clk flops
# first and pclk flops after them, and the order is cut into equal chains.
# So a chain crosses clock domains at most once, and there it gets a
# lock-up latch.
proc scan_order {flops strip} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $strip)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

proc stitch_scan_chains {chain_count report} {
    set block [ord::get_db_block]
    set strip [ord::microns_to_dbu 10.8]

    set domains [dict create clk {} pclk {}]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        dict lappend domains [clock_source [$inst findITerm CLK]] $inst
    }
    set order [concat [scan_order [dict get $domains clk] $strip] [scan_order [dict get $domains pclk] $strip]]
    set total [llength $order]
    puts "scan: $total flops, [llength [dict get $domains pclk]] of them on pclk"

    set scan_en [[$block findBTerm scan_en] getNet]
    set latches 0
    set start 0
    set lines {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set end [expr {($chain + 1) * $total / $chain_count}]
        set members [lrange $order $start [expr {$end - 1}]]
        set start $end

        # A chain must not end on a synchronizer's first stage, whose output
        # would then leave the block beside its second stage.
        if {[string match */stage1_q* [plain_name [lindex $members end]]]} {
            set members [concat [lrange $members 0 end-2] [lindex $members end] [lindex $members end-1]]
        }

        # Scan input, gated so that the port reaches no register outside shift
        set port_net [[$block findBTerm scan_in\[$chain\]] getNet]
        set gate [new_cell AND2x2_ASAP7_75t_L scan_in_gate_$chain]
        [$gate findITerm A] connect $port_net
        [$gate findITerm B] connect $scan_en
        set previous_net [new_net scan_in_gated_$chain]
        [$gate findITerm Y] connect $previous_net
        place_near $gate [list [[lindex $members 0] findITerm CLK]]

        set previous_domain ""
        set previous_clock "NULL"
        set flops 0
        foreach inst $members {
            set clock_term [$inst findITerm CLK]
            set domain [clock_source $clock_term]
            if {$previous_domain ne "" && $domain ne $previous_domain} {
                # Lock-up latch on the launching clock: it holds through the
                # high phase, so the other domain's edge cannot race it.
                set latch [new_cell DLLx1_ASAP7_75t_L scan_lockup_$chain]
                [$latch findITerm D] connect $previous_net
                [$latch findITerm CLK] connect $previous_clock
                set previous_net [new_net scan_lockup_q_$chain]
                [$latch findITerm Q] connect $previous_net
                place_near $latch [list $clock_term]
                incr latches
            }
            [$inst findITerm SI] connect $previous_net
            set previous_net [[$inst findITerm QN] getNet]
            set previous_domain $domain
            set previous_clock [$clock_term getNet]
            incr flops
        }

        # Scan output, held low outside shift
        set port [$block findBTerm scan_out\[$chain\]]
        set old_net [$port getNet]
        set out_net [new_net scan_out_net_$chain]
        $port connect $out_net
        if {$old_net ne "NULL"} {
            remove_dead_drivers $old_net
        }
        set gate [new_cell AND2x2_ASAP7_75t_L scan_out_gate_$chain]
        [$gate findITerm A] connect $previous_net
        [$gate findITerm B] connect $scan_en
        [$gate findITerm Y] connect $out_net
        place_near $gate [list [[lindex $members end] findITerm CLK]]

        lappend lines [format "chain %d flops %d first %s last %s" $chain $flops \
                           [plain_name [lindex $members 0]] [plain_name [lindex $members end]]]
    }
    puts "scan: $chain_count chains, $latches lock-up latches"

    set file [open $report w]
    puts $file [join $lines \n]
    close $file
}

# Scan enable tree
# The enable reaches every scan flop, clock gate and port gate. Buffers and
# inverters that placement put on it are taken out first. Then the loads are binned by
# place, each bin gets a leaf buffer, and the leaves are driven in groups of
# 16 from a second level in the order of a serpentine, so that no net is
# long or heavily loaded.
proc flatten_buffers {net inverted} {
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV)} $master kind]} {
            set output [[$inst findITerm Y] getNet]
            lappend loads {*}[flatten_buffers $output [expr {$kind eq "INV" ? !$inverted : $inverted}]]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
        } else {
            lappend loads $term $inverted
        }
    }
    return $loads
}

proc buffer_scan_enable {bin_size leaf_load} {
    set block [ord::get_db_block]
    set net [[$block findBTerm scan_en] getNet]

    # Repair may have built the tree from inverters too. Pins that it gave
    # the complement keep one inverter of their own.
    set loads {}
    set complement {}
    foreach {term inverted} [flatten_buffers $net 0] {
        if {$inverted} {
            lappend complement $term
        } else {
            lappend loads $term
        }
    }
    foreach term $loads {
        $term connect $net
    }
    if {[llength $complement]} {
        set inverter [new_cell INVx4_ASAP7_75t_L scan_en_inverter]
        set inverted_net [new_net scan_en_inverted]
        [$inverter findITerm A] connect $net
        [$inverter findITerm Y] connect $inverted_net
        foreach term $complement {
            $term connect $inverted_net
        }
        place_near $inverter $complement
    }

    set bin [ord::microns_to_dbu $bin_size]
    set bins [dict create]
    foreach term $loads {
        lassign [[$term getInst] getLocation] x y
        dict lappend bins [list [expr {$y / $bin}] [expr {($y / $bin) % 2 ? -$x / $bin : $x / $bin}]] $term
    }

    set leaves {}
    foreach key [lsort -integer -index 0 [lsort -integer -index 1 [dict keys $bins]]] {
        set terms [dict get $bins $key]
        for {set first 0} {$first < [llength $terms]} {incr first $leaf_load} {
            set group [lrange $terms $first [expr {$first + $leaf_load - 1}]]
            set index [llength $leaves]
            set buffer [new_cell BUFx4_ASAP7_75t_L scan_en_leaf_$index]
            set leaf_net [new_net scan_en_leaf_net_$index]
            foreach term $group {
                $term connect $leaf_net
            }
            [$buffer findITerm Y] connect $leaf_net
            place_near $buffer $group
            lappend leaves $buffer
        }
    }

    set branches 0
    for {set first 0} {$first < [llength $leaves]} {incr first 16} {
        set group [lrange $leaves $first [expr {$first + 15}]]
        set buffer [new_cell BUFx8_ASAP7_75t_L scan_en_branch_$branches]
        set branch_net [new_net scan_en_branch_net_$branches]
        foreach leaf $group {
            [$leaf findITerm A] connect $branch_net
        }
        [$buffer findITerm Y] connect $branch_net
        [$buffer findITerm A] connect $net
        place_near $buffer [lmap leaf $group { $leaf findITerm Y }]
        incr branches
    }
    puts "scan: scan_en drives $branches branches, [llength $leaves] leaf buffers and [llength $loads] pins"
}

# Port buffers on the scan pins
# The chains reach the scan ports after port buffering, so each scan input
# and output gets its own buffer here, placed at its pin.
proc buffer_scan_ports {master_name} {
    set block [ord::get_db_block]
    foreach port [$block getBTerms] {
        set name [$port getName]
        if {![string match scan_in* $name] && ![string match scan_out* $name]} continue
        set net [$port getNet]
        set index [string map {[ _ ] {}} $name]
        set buffer [new_cell $master_name ${index}_buffer]
        set inner [new_net ${index}_inner]
        foreach term [$net getITerms] {
            $term connect $inner
        }
        if {[$port getIoType] eq "INPUT"} {
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $inner
        } else {
            [$buffer findITerm A] connect $inner
            [$buffer findITerm Y] connect $net
        }
        set box [[lindex [$port getBPins] 0] getBBox]
        $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $buffer setPlacementStatus PLACED
    }
}

# Restitching by clock leaf
# The chains are stitched by location before the clock tree exists, so that
# consecutive flops of a chain often hang on different branches of the tree.
# The derate of the clock paths below their common point then makes the hold
# check of the scan input fail, and repair fills the hop with delay cells.
# Once the tree is built, each chain keeps its flops, but within each clock
# domain its flops are grouped by the leaf net that clocks them: the leaves
# in the order in which the chain first reaches them, and the flops of one
# leaf in their old order. The first flop of each domain stays first.

# The cell whose output reaches a scan input through buffers and inverters
proc scan_launcher {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDFH|DLL)} $master] || [string match scan_in_gate_* [plain_name $inst]]} {
            return $inst
        }
        if {![regexp {^(BUF|HB|INV)} $master]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# A buffer or inverter left without loads goes, and so does its input's, in turn
proc remove_unloaded_buffers {net} {
    if {$net eq "NULL" || [$net getBTermCount] > 0} return
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} return
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} return
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} return
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    remove_unloaded_buffers $input
}

# The clock cells from the root down to a net's driver, joined into one key
proc tree_path {net_name} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    set path {}
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} break
        set path [linsert $path 0 [$driver getName]]
        set input ""
        foreach term [$driver getITerms] {
            if {[$term isInputSignal] && [[$term getMTerm] getName] in {A CLK}} {
                set input [$term getNet]
            }
        }
        if {$input eq "" || $input eq "NULL"} break
        set net $input
    }
    join $path \x01
}

proc compare_tree_paths {left right} {
    global tree_paths
    foreach leaf [list $left $right] {
        if {![info exists tree_paths($leaf)]} {
            set tree_paths($leaf) [tree_path $leaf]
        }
    }
    string compare $tree_paths($left) $tree_paths($right)
}

proc restitch_by_clock_leaf {chain_count report} {
    set block [ord::get_db_block]

    # Each flop and lock-up latch behind the cell that launches its scan data
    set next [dict create]
    set flop_count 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            set input [$inst findITerm SI]
            incr flop_count
        } elseif {[string match DLL* $master]} {
            set input [$inst findITerm D]
        } else {
            continue
        }
        set launcher [scan_launcher [$input getNet]]
        if {$launcher eq ""} {
            error "scan: no flop or scan input reaches the scan data of [plain_name $inst]"
        }
        if {[dict exists $next $launcher]} {
            error "scan: [plain_name $launcher] launches two chain members"
        }
        dict set next $launcher $inst
    }

    set lines {}
    set seen 0
    set moved 0
    set hops_before 0
    set hops_after 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set cell [$block findInst scan_in_gate_$chain]
        if {$cell eq "NULL"} {
            error "scan: chain $chain has no scan input gate"
        }
        # The chain in its stitched order, cut at lock-up latches into one
        # segment for each clock domain
        set segments {}
        set segment {}
        while {[dict exists $next $cell]} {
            set cell [dict get $next $cell]
            if {[string match DLL* [[$cell getMaster] getName]]} {
                lappend segments $segment $cell
                set segment {}
            } else {
                lappend segment $cell
            }
        }
        lappend segments $segment

        # Within each segment, group the flops by leaf net
        set order {}
        foreach {segment latch} [concat $segments [list ""]] {
            set leaves {}
            set members [dict create]
            set previous ""
            foreach inst $segment {
                set leaf [[[$inst findITerm CLK] getNet] getName]
                if {$previous ne "" && $leaf ne $previous} {
                    incr hops_before
                }
                set previous $leaf
                if {![dict exists $members $leaf]} {
                    lappend leaves $leaf
                }
                dict lappend members $leaf $inst
            }
            # Leaves in the order of the tree, so that neighbours in the chain
            # share as much of their clock path as they can
            set grouped {}
            foreach leaf [lsort -command compare_tree_paths $leaves] {
                lappend grouped {*}[dict get $members $leaf]
            }
            incr hops_after [expr {[llength $leaves] - 1}]
            lappend order {*}$grouped
            if {$latch ne ""} {
                lappend order $latch
            }
        }
        # A chain must not end on a synchronizer's first stage.
        if {[string match */stage1_q* [plain_name [lindex $order end]]]} {
            set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
        }

        # Scan data from the scan input gate through the new order to the
        # scan output gate
        set previous_net [[[$block findInst scan_in_gate_$chain] findITerm Y] getNet]
        set flops 0
        foreach inst $order {
            if {[string match DLL* [[$inst getMaster] getName]]} {
                set input [$inst findITerm D]
                set output [$inst findITerm Q]
            } else {
                set input [$inst findITerm SI]
                set output [$inst findITerm QN]
                incr flops
            }
            set old_net [$input getNet]
            if {$old_net ne $previous_net} {
                $input disconnect
                $input connect $previous_net
                remove_unloaded_buffers $old_net
                incr moved
            }
            set previous_net [$output getNet]
        }
        set out_gate [$block findInst scan_out_gate_$chain]
        if {$out_gate eq "NULL"} {
            error "scan: chain $chain has no scan output gate"
        }
        set input [$out_gate findITerm A]
        set old_net [$input getNet]
        if {$old_net ne $previous_net} {
            $input disconnect
            $input connect $previous_net
            remove_unloaded_buffers $old_net
        }
        set seen [expr {$seen + $flops}]
        set first [lindex $order 0]
        set last [lindex $order end]
        lappend lines [format "chain %d flops %d first %s last %s" $chain $flops \
                           [plain_name $first] [plain_name $last]]
    }
    if {$seen != $flop_count} {
        error "scan: the chains hold $seen of $flop_count scan flops"
    }
    puts "scan: restitched by clock leaf, $moved scan inputs moved, hops between leaves $hops_before before and $hops_after after"

    set file [open $report w]
    puts $file [join $lines \n]
    close $file
}
