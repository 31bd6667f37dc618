# Checks that stop the flow

# The SDC is read with queries that fail when they find nothing, because
# OpenSTA only warns and then drops the constraint. With ::fresh_constraints
# set, each mode is read alone, as sign-off reads it (take_back_constraints).
proc read_constraints {{mode ""}} {
    if {[info exists ::fresh_constraints]} {
        take_back_constraints
    }
    if {$mode ne ""} {
        set ::env(SIGNOFF_MODE) $mode
    } else {
        unset -nocomplain ::env(SIGNOFF_MODE)
    }
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::loose_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::loose_QUERY {*}$args]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                error "constraints: QUERY $args matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $::env(SDC_FILE)} message]
    foreach query $queries {
        rename ::$query ""
        rename ::loose_$query ::$query
    }
    if {$failed} {
        error $message
    }
}

# Case analysis and path exceptions of the modes read so far, taken back
# read_sdc adds to what is set. Each mode sets clocks, port delays, loads and
# derates again, but an earlier mode's case analysis and exceptions stay: read
# after the layout mode, shift kept the 1,000 ps bounds on the reset pins,
# whose shift budget is 2,500 ps, and showed -2,108.7 ps of setup where
# sign-off reads +4,622.8. The timer's own SDC lists what is set (the
# constraints set no disabled arcs or clock groups).
proc take_back_constraints {} {
    set file [file tempfile path]
    close $file
    write_sdc -digits 4 $path
    set file [open $path]
    set text [string map [list \\\n " "] [read $file]]
    close $file
    file delete $path
    foreach command [split $text \n] {
        if {[regsub {^set_case_analysis } $command {take_back_case_analysis } command] ||
            [regsub {^set_(?:false_path|multicycle_path|max_delay|min_delay) } $command {take_back_exception } command]} {
            uplevel #0 $command
        }
    }
}

proc take_back_case_analysis {value objects} {
    unset_case_analysis $objects
}

proc take_back_exception {args} {
    set points {}
    foreach index [lsearch -all -regexp $args {^-(rise_|fall_)?(from|through|to)$}] {
        lappend points [lindex $args $index] [lindex $args $index+1]
    }
    unset_path_exceptions {*}$points
}

# Unconstrained endpoints, ports without a delay, unclocked registers and
# loops all stop the flow.
proc check_constraints {report} {
    check_setup -verbose > $report
    set file [open $report]
    set text [read $file]
    close $file
    if {[regexp -line {^Warning: .*} $text found]} {
        puts $text
        error "constraints: $found (see $report)"
    }
}

# Macros keep their place, orientation and grid, inside the core and apart.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site [ord::microns_to_dbu 0.054]
    set row [ord::microns_to_dbu 0.27]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macros: $name is [$inst getPlacementStatus], not fixed"
        }
        if {[$inst getOrient] ni {R0 MY}} {
            error "macros: $name is turned [$inst getOrient]; only R0 and MY keep its pins on a vertical edge"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macros: $name leaves the core"
        }
        if {([$box xMin] - [$core xMin]) % $site || ([$box yMin] - [$core yMin]) % $row} {
            error "macros: $name is off the placement grid"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                error "macros: $name overlaps $other"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts "macros: [expr {[llength $boxes] / 2}] placed legally"
}

# Every supply pin is on its net, and both nets form one connected grid.
# check_power_grid stops the flow by itself when a net falls apart.
proc check_supplies {args} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach term [$inst getITerms] {
            set type [[$term getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                if {$open < 10} {
                    puts "supplies: [$inst getName]/[[$term getMTerm] getName] is not connected"
                }
                incr open
            }
        }
    }
    if {$open} {
        error "supplies: $open supply pins are not connected"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net {*}$args
    }
}
