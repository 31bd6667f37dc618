# Exclusive regions over macro channels

# Registers and cells of one slice that belong to the given banks, by the
# leaf of their name (ref_q[3], u_ref/u_test_mux/..., u_ref_read_gate/u_icg).
# Cells that serve every bank (the BIST command and compare registers) go
# with the reference bank's channel.
proc slice_cells {seam banks} {
    set prefix "g_seam\[$seam\].u_slice/"
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [plain_name $inst]
        if {[string first $prefix $name] != 0 || [[$inst getMaster] isBlock]} continue
        set leaf [string range $name [string length $prefix] end]
        if {[regexp {^(?:u_)?(ref|even|odd|pyr)_?} $leaf -> bank]} {
            if {$bank in $banks} {
                lappend found $inst
            }
        } elseif {"ref" in $banks} {
            lappend found $inst
        }
    }
    return $found
}

# Signal nets of an instance that are small enough to say where it belongs
proc local_nets {inst} {
    set nets {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$net getITermCount] > 64} continue
        lappend nets $net
    }
    return $nets
}

# Logic cells that talk only to the members join them, until none is left.
proc grow_members {members} {
    set inside [dict create]
    foreach inst $members {
        dict set inside [$inst getName] 1
    }
    set added 1
    while {$added} {
        set added 0
        set candidates [dict create]
        foreach inst $members {
            foreach net [local_nets $inst] {
                foreach term [$net getITerms] {
                    set other [$term getInst]
                    set name [$other getName]
                    if {[dict exists $inside $name] || [string index $name 0] ne "_"} continue
                    if {[$other getGroup] ne "NULL"} continue
                    dict set candidates $name $other
                }
            }
        }
        dict for {name candidate} $candidates {
            set alone 1
            foreach net [local_nets $candidate] {
                if {[$net getBTermCount] > 0} {
                    set alone 0
                }
                foreach term [$net getITerms] {
                    if {![dict exists $inside [[$term getInst] getName]] && [$term getInst] ne $candidate} {
                        set alone 0
                    }
                }
            }
            if {$alone} {
                dict set inside $name 1
                lappend members $candidate
                set added 1
            }
        }
    }
    return $members
}

proc make_fence {name box members} {
    set block [ord::get_db_block]
    lassign [lmap value $box { ord::microns_to_dbu $value }] x1 y1 x2 y2
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    $region setRegionType EXCLUSIVE
    set group [odb::dbGroup_create $region $name]
    set members [grow_members $members]
    foreach inst $members {
        $group addInst $inst
    }
    puts "fence $name: [llength $members] cells"
}

# Buffers that repair and the tree add join no group. Those that landed in
# a fence join it before legalisation, which would else push them out.
proc adopt_fence_cells {} {
    set block [ord::get_db_block]
    set fences {}
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        foreach box [$region getBoundaries] {
            lappend fences $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        foreach {group box} $fences {
            lassign $box x1 y1 x2 y2
            if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
                $group addInst $inst
                break
            }
        }
    }
}
