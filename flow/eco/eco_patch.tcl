# Functional ECO: the copied cones, the sweep and the placement of new cells

# The database keeps the hierarchy separator and brackets of a flat name escaped.
proc eco_db_name {name} {
    string map {/ \\/ [ \\[ ] \\]} $name
}

proc eco_find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco: the patch references net $name, which is not in the database"
    }
    return $net
}

proc eco_find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: the patch references cell $name, which is not in the database"
    }
    return $inst
}

proc eco_make_cell {master_name name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name for $name"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $master [eco_db_name $name]]
    if {$inst eq "NULL"} {
        error "eco: cannot create $name, the name is taken"
    }
    return $inst
}

proc eco_term {inst pin} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
        error "eco: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
    }
    return $term
}

# Patch file
# Lines of tab-separated fields: cell, flop and gate make cells, pin ties a
# new cell's pin and connect moves a pin of the database. A net is db:NAME,
# new:NAME, clock:PORT or scan_en. Clock and scan enable pins wait until the
# cells have places, since they take the nearest leaf.
proc eco_read_patch {path} {
    set file [open $path]
    set lines {}
    set number 0
    while {[gets $file line] >= 0} {
        incr number
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set fields [split $line \t]
        set kind [lindex $fields 0]
        set sizes {cone 3 cell 3 flop 3 gate 3 pin 4 connect 4}
        if {![dict exists $sizes $kind] || [llength $fields] != [dict get $sizes $kind]} {
            close $file
            error "eco: $path:$number: unparsed line '$line'"
        }
        lappend lines $fields
    }
    close $file
    return $lines
}

proc eco_net {reference} {
    global eco_new_nets
    if {[regexp {^db:(.+)$} $reference -> name]} {
        return [eco_find_net $name]
    }
    if {[regexp {^new:(.+)$} $reference -> name]} {
        if {![info exists eco_new_nets($name)]} {
            set net [odb::dbNet_create [ord::get_db_block] $name]
            if {$net eq "NULL"} {
                error "eco: cannot create net $name, the name is taken"
            }
            set eco_new_nets($name) $net
        }
        return $eco_new_nets($name)
    }
    error "eco: unknown net reference $reference"
}

# Cells, pins and endpoint moves. Returns the new cells by kind, the nets
# that endpoints left, and the deferred clock and scan enable pins.
proc eco_apply_patch {lines} {
    global eco_new_nets
    array unset eco_new_nets
    set cells [dict create]
    set kinds [dict create]
    set deferred {}
    set released {}
    set moved {}
    foreach fields $lines {
        lassign $fields kind name master
        switch $kind {
            cell - flop - gate {
                dict set cells $name [eco_make_cell $master $name]
                dict set kinds $name $kind
            }
        }
    }
    foreach fields $lines {
        lassign $fields kind name pin reference
        switch $kind {
            pin {
                if {![dict exists $cells $name]} {
                    error "eco: pin line for $name, which the patch does not create"
                }
                set term [eco_term [dict get $cells $name] $pin]
                if {[string match clock:* $reference] || $reference eq "scan_en"} {
                    lappend deferred $term $reference
                } else {
                    $term connect [eco_net $reference]
                }
            }
            connect {
                set term [eco_term [eco_find_inst $name] $pin]
                set old [$term getNet]
                set net [eco_net $reference]
                if {$old eq $net} {
                    error "eco: $name/$pin is on [$net getName] already"
                }
                $term disconnect
                $term connect $net
                if {$old ne "NULL"} {
                    lappend released [$old getName]
                }
                lappend moved "$name/$pin [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]"
            }
        }
    }
    return [list $cells $kinds $released $deferred $moved]
}

# Sweep
# A net without loads or ports goes with its driver, unless that holds state,
# and then the driver's inputs are looked at in turn.
# Nets go by name, since a net may be queued twice and destroyed in between.
proc eco_sweep {names} {
    set block [ord::get_db_block]
    set removed {}
    set queue $names
    while {[llength $queue]} {
        set net [$block findNet [lindex $queue 0]]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [$net getBTermCount] > 0} continue
        set driver ""
        set loaded 0
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            } else {
                incr loaded
            }
        }
        if {$loaded || [$net getSigType] ne "SIGNAL"} continue
        if {$driver ne ""} {
            set master [$driver getMaster]
            if {![string match CORE* [$master getType]] || [regexp {^(SDF|DFF|DLL|DHL|ICG)} [$master getName]]} continue
            set inputs {}
            foreach term [$driver getITerms] {
                if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                    lappend inputs [[$term getNet] getName]
                }
            }
            lappend removed [list [string map {\\ {}} [$driver getName]] [$master getName]]
            odb::dbInst_destroy $driver
            lappend queue {*}$inputs
        }
        odb::dbNet_destroy $net
    }
    return $removed
}

# Clock leaves of the register tree: nets driven by a tree buffer straight
# from the clock port that reach flop clock pins and no macro.
proc eco_clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc eco_clock_leaves {port} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set flops 0
        set macros 0
        foreach term [$net getITerms] {
            set master [[$term getInst] getMaster]
            if {[$master getType] eq "BLOCK"} {
                incr macros
            } elseif {[regexp {^(SDF|DFF)} [$master getName]] && [[$term getMTerm] getName] eq "CLK"} {
                incr flops
            }
        }
        if {$flops == 0 || $macros > 0} continue
        if {[eco_clock_root $net] ne $port} continue
        lassign [[$driver getInst] getLocation] x y
        lappend leaves [list $net $x $y]
    }
    if {![llength $leaves]} {
        error "eco: no leaf of the $port register tree found"
    }
    return $leaves
}

proc eco_scan_enable_leaves {} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {![string match scan_en_leaf_net_* [$net getName]]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [[$driver getInst] getLocation] x y
        lappend leaves [list $net $x $y]
    }
    if {![llength $leaves]} {
        lappend leaves [list [[[ord::get_db_block] findBTerm scan_en] getNet] 0 0]
    }
    return $leaves
}

proc eco_nearest {leaves inst} {
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# Placement of new cells
# Each new cell goes to the weighted centre of the pins that it connects to,
# a net weighing 1/(pins - 1), over a number of passes in which the other new
# cells stand where the pass before put them. Clock nets and nets of more
# than eco_place_fanout pins are left out, since their pins span the block.
# A cell with no placed neighbour starts at the centre of the swept cells.
set eco_place_fanout 24

proc eco_pin_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc eco_place_new_cells {cells start passes} {
    global eco_place_fanout
    set new [dict create]
    foreach inst $cells {
        dict set new $inst 1
    }

    # Fixed pins and new cells of each net
    set fixed [dict create]
    set members [dict create]
    set nets [dict create]
    foreach inst $cells {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            dict lappend nets $inst $net
            if {[dict exists $members $net]} continue
            set pins [$net getITerms]
            if {[llength $pins] > $eco_place_fanout} {
                dict set members $net {}
                continue
            }
            set x 0.0
            set y 0.0
            set count 0
            set movable {}
            foreach other $pins {
                set neighbour [$other getInst]
                if {[dict exists $new $neighbour]} {
                    lappend movable $neighbour
                    continue
                }
                lassign [eco_pin_centre $neighbour] other_x other_y
                set x [expr {$x + $other_x}]
                set y [expr {$y + $other_y}]
                incr count
            }
            dict set members $net $movable
            dict set fixed $net [list $x $y $count [expr {1.0 / max(1, [llength $pins] - 1)}]]
        }
    }

    # Passes
    set places [dict create]
    for {set pass 0} {$pass < $passes} {incr pass} {
        set next [dict create]
        foreach inst $cells {
            set x 0.0
            set y 0.0
            set weight 0.0
            foreach net [expr {[dict exists $nets $inst] ? [dict get $nets $inst] : {}}] {
                if {![dict exists $fixed $net]} continue
                lassign [dict get $fixed $net] fixed_x fixed_y count net_weight
                set x [expr {$x + $net_weight * $fixed_x}]
                set y [expr {$y + $net_weight * $fixed_y}]
                set weight [expr {$weight + $net_weight * $count}]
                foreach other [dict get $members $net] {
                    if {$other eq $inst || ![dict exists $places $other]} continue
                    lassign [dict get $places $other] other_x other_y
                    set x [expr {$x + $net_weight * $other_x}]
                    set y [expr {$y + $net_weight * $other_y}]
                    set weight [expr {$weight + $net_weight}]
                }
            }
            if {$weight > 0} {
                dict set next $inst [list [expr {$x / $weight}] [expr {$y / $weight}]]
            }
        }
        set places $next
    }
    set unplaced 0
    foreach inst $cells {
        if {[dict exists $places $inst]} {
            lassign [dict get $places $inst] x y
        } else {
            lassign $start x y
            incr unplaced
        }
        $inst setLocation [expr {round($x - [[$inst getMaster] getWidth] / 2.0)}] \
            [expr {round($y - [[$inst getMaster] getHeight] / 2.0)}]
        $inst setPlacementStatus PLACED
    }
    puts "eco: [llength $cells] new cells placed in $passes passes, $unplaced of them at the centre of the swept cells"
}

# Location, orientation and status of every cell, to prove that none moved
proc eco_snapshot {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

# Cells of the start that moved or went without being swept stop the stage.
proc eco_check_places {kept removed} {
    set swept [dict create]
    foreach entry $removed {
        dict set swept [eco_db_name [lindex $entry 0]] 1
    }
    set after [eco_snapshot]
    set moved 0
    set lost 0
    dict for {name place} $kept {
        if {![dict exists $after $name]} {
            if {![dict exists $swept $name]} {
                incr lost
                puts "eco: [string map {\\ {}} $name] is gone but was not swept"
            }
        } elseif {[dict get $after $name] ne $place} {
            incr moved
            puts "eco: [string map {\\ {}} $name] moved from $place to [dict get $after $name]"
        }
    }
    puts "eco: $moved cells of 1.0 moved, $lost lost"
    if {$moved || $lost} {
        error "eco: $moved cells of 1.0 moved and $lost were lost"
    }
    return $moved
}
