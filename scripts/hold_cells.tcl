# Hold delay cells of a layout and the worst min path through each, one row a cell and mode
# Set HOLD_DB, HOLD_PARASITICS (a SPEF file, placement or global_routing) and HOLD_TABLE.

set project_dir [file dirname [file dirname [file normalize [info script]]]]
foreach variable {HOLD_DB HOLD_PARASITICS HOLD_TABLE FLOW_BLOCK SDC_FILE} {
    if {![info exists ::env($variable)]} {
        error "hold_cells: set $variable"
    }
}

# Layout, libraries and the flow's constraint reader
read_db $::env(HOLD_DB)
source $project_dir/flow/$::env(FLOW_BLOCK)/setup.tcl
source $project_dir/flow/lib/checks.tcl
set ::clock_tree_built 1
read_constraints

set scenes {slow fast}
if {$::env(HOLD_PARASITICS) in {placement global_routing}} {
    estimate_parasitics -$::env(HOLD_PARASITICS)
} elseif {[file isfile $::env(HOLD_PARASITICS)]} {
    foreach scene $scenes {
        read_spef -corner $scene $::env(HOLD_PARASITICS)
    }
} else {
    error "hold_cells: HOLD_PARASITICS is $::env(HOLD_PARASITICS), neither a file nor an estimate"
}

# Hold cells
# The repair names every cell it inserts hold<N>. Setup repair may later
# resize one into a plain buffer, which keeps the name.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set hold_cells {}
set total_area 0.0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    lappend hold_cells [$inst getName] [$master getName] $area
    set total_area [expr {$total_area + $area}]
}
if {[llength $hold_cells] == 0} {
    error "hold_cells: no instance named hold* in $::env(HOLD_DB)"
}

# Path report parsing
proc json_number {text key} {
    if {![regexp "\"$key\": (\[-+0-9.e\]+)" $text -> value]} {
        error "hold_cells: no $key in a path report"
    }
    return [expr {$value * 1e12}]
}

proc json_text {text key} {
    if {![regexp "\"$key\": \"(\[^\"\]*)\"" $text -> value]} {
        return ""
    }
    return $value
}

# Points of one path section as {pin instance net arrival_ps}
proc json_points {text key} {
    set start [string first "\"$key\": \[" $text]
    if {$start < 0} {
        return {}
    }
    set end [string first "\n  \]" $text $start]
    set points {}
    foreach object [regexp -all -inline {\{[^{}]*\}} [string range $text $start $end]] {
        set arrival [json_number $object arrival]
        lappend points [list [json_text $object pin] [json_text $object instance] [json_text $object net] $arrival]
    }
    return $points
}

# Worst min path through a pin in one scene, or ""
proc worst_end {pin scene} {
    set worst ""
    foreach end [find_timing_paths -through $pin -path_delay min -scenes $scene] {
        if {$worst eq "" || [$end slack] < [$worst slack]} {
            set worst $end
        }
    }
    return $worst
}

# Report of that path, for its clock paths. The report gives four digits.
proc clock_report {pin scene slack} {
    with_output_to_variable text [list report_checks -through $pin -path_delay min -format json -scenes $scene]
    foreach check [lrange [split [string map [list "\"type\": \"check\"" \x01] $text] \x01] 1 end] {
        if {abs([json_number $check slack] - $slack) <= max(0.1, 0.001 * abs($slack))} {
            return $check
        }
    }
    error "hold_cells: no report of the path through [get_full_name $pin] with slack $slack"
}

proc pin_kind {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        return port
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $cell]} {
        return macro
    }
    return [get_property $pin lib_pin_name]
}

# Deepest pin that both clock paths of a check share, the cells down to it,
# and the cells and clock gates below it on each side
proc clock_split {source target} {
    set common -1
    for {set index 0} {$index < min([llength $source], [llength $target])} {incr index} {
        if {[lindex $source $index 0] ne [lindex $target $index 0]} break
        set common $index
    }
    set counts {}
    foreach part [list [lrange $source 0 $common] [lrange $source $common+1 end] [lrange $target $common+1 end]] {
        set stages 0
        set gates 0
        foreach point $part {
            if {[string match */GCLK [lindex $point 0]]} {
                incr gates
            }
            if {[string match */Y [lindex $point 0]] || [string match */GCLK [lindex $point 0]]} {
                incr stages
            }
        }
        lappend counts $stages $gates
    }
    lassign $counts depth - launch_stages launch_gates capture_stages capture_gates
    if {$common < 0} {
        return [list - -1 0.0 0.0 $launch_stages $capture_stages $launch_gates $capture_gates]
    }
    return [list [lindex $source $common 0] $depth [lindex $source $common 3] [lindex $target $common 3] \
        $launch_stages $capture_stages $launch_gates $capture_gates]
}

# Delay of the hold cells on a data path, with the wires between two of
# them, and the delay of the named cell alone
proc chain_delay {points name} {
    set delay 0.0
    set own 0.0
    set count 0
    set previous ""
    foreach point $points {
        lassign $point pin instance net arrival
        if {[string match hold* $instance] && $previous ne ""} {
            set previous_instance [lindex $previous 1]
            if {$previous_instance eq $instance || [string match hold* $previous_instance]} {
                set delay [expr {$delay + $arrival - [lindex $previous 3]}]
            }
            if {$instance eq $name && $previous_instance eq $name} {
                set own [expr {$arrival - [lindex $previous 3]}]
            }
        }
        if {[string match hold* $instance] && [string match */A $pin]} {
            incr count
        }
        set previous $point
    }
    return [list $count $delay $own]
}

# Pins that a cell delays directly, past any hold cells behind it
proc delayed_pins {inst} {
    set found {}
    set net [[$inst findITerm Y] getNet]
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set load [$term getInst]
        if {[string match hold* [$load getName]]} {
            lappend found {*}[delayed_pins $load]
        } else {
            lappend found [string map {\\ {}} [$load getName]]/[[$term getMTerm] getName]
        }
    }
    foreach port [$net getBTerms] {
        lappend found [$port getName]
    }
    return $found
}

# Table
set columns {cell master area mode scene slack hold_cells chain_delay own_delay startpoint endpoint start_kind
    end_kind launch_clock capture_clock launch_arrival capture_arrival common_pin common_depth common_early
    common_late launch_stages capture_stages launch_gates capture_gates launch_net capture_net crpr hold_time
    start_offset data_delay required delayed_pins}
set table [open $::env(HOLD_TABLE) w]
puts $table "# Generated by scripts/hold_cells.tcl from $::env(HOLD_DB) with $::env(HOLD_PARASITICS)"
puts $table [format "# hold cells %d, area %.6f um2" [expr {[llength $hold_cells] / 3}] $total_area]
puts $table [join $columns \t]

proc clock_name {clock} {
    expr {$clock eq "" ? "-" : [get_name $clock]}
}

set started [clock seconds]
foreach mode {layout shift} {
    read_constraints [expr {$mode eq "layout" ? "" : $mode}]
    foreach {name master area} $hold_cells {
        set pin [get_pins $name/Y]
        set delayed [lsort -unique [delayed_pins [$block findInst $name]]]
        set row [list $name $master [format %.6f $area] $mode]
        set worst ""
        foreach scene $scenes {
            set end [worst_end $pin $scene]
            if {$end ne "" && ($worst eq "" || [$end slack] < [$worst slack])} {
                set worst $end
                set worst_scene $scene
            }
        }
        if {$worst eq ""} {
            lappend row - - 0 0.0 0.0 - - - - - - - - - -1 - - 0 0 0 0 - - - - - - - [join $delayed ,]
            puts $table [join $row \t]
            continue
        }

        # Data path from the path end, clock paths from its report
        set slack [get_property $worst slack]
        set data {}
        foreach point [get_property $worst points] {
            set point_pin [get_full_name [get_property $point pin]]
            set instance [expr {[string first / $point_pin] < 0 ? "" : [regsub {/[^/]*$} $point_pin {}]}]
            lappend data [list $point_pin $instance - [get_property $point arrival]]
        }
        lassign [chain_delay $data $name] count delay own
        set report [clock_report $pin $worst_scene $slack]
        set source_clock [json_points $report source_clock_path]
        set target_clock [json_points $report target_clock_path]
        set launch_arrival [expr {[llength $source_clock] ? [lindex $source_clock end 3] : 0.0}]
        set capture_arrival [expr {[llength $target_clock] ? [lindex $target_clock end 3] : 0.0}]
        set launch_net [expr {[llength $source_clock] ? [lindex $source_clock end 2] : "-"}]
        set capture_net [expr {[llength $target_clock] ? [lindex $target_clock end 2] : "-"}]
        lassign [clock_split $source_clock $target_clock] common_pin depth common_early common_late \
            launch_stages capture_stages launch_gates capture_gates
        set startpoint [get_full_name [get_property $worst startpoint]]
        set endpoint [get_full_name [get_property $worst endpoint]]
        set start_offset [expr {[lindex $data 0 3] - $launch_arrival}]
        set data_delay [expr {[$worst data_arrival_time] * 1e12 - $launch_arrival}]
        set values [list $slack $delay $own $launch_arrival $capture_arrival $common_early $common_late \
            [expr {[$worst crpr] * 1e12}] [expr {[$worst margin] * 1e12}] $start_offset $data_delay \
            [expr {[$worst data_required_time] * 1e12}]]
        lassign [lmap value $values {format %.3f $value}] slack delay own launch_arrival capture_arrival \
            common_early common_late crpr hold_time start_offset data_delay required

        lappend row $worst_scene $slack $count $delay $own $startpoint $endpoint \
            [pin_kind $startpoint] [pin_kind $endpoint] \
            [clock_name [get_property $worst startpoint_clock]] [clock_name [get_property $worst endpoint_clock]] \
            $launch_arrival $capture_arrival $common_pin $depth $common_early $common_late \
            $launch_stages $capture_stages $launch_gates $capture_gates \
            $launch_net $capture_net $crpr $hold_time $start_offset $data_delay $required [join $delayed ,]
        puts $table [join $row \t]
    }
}
close $table
puts [format "hold_cells: %d cells, %.1f um2, two modes in %d s, written to %s" \
    [expr {[llength $hold_cells] / 3}] $total_area [expr {[clock seconds] - $started}] $::env(HOLD_TABLE)]
