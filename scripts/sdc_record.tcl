# Constraint records, one line for each object that an SDC command sets

# The source SDC and a plain SDC written from it must give the same records.
# Lists are taken apart, an absent -min/-max, -rise/-fall or -setup/-hold
# stands for both, and numbers get four decimals, so that a writer which
# merges exceptions or orders flags its own way still agrees.

namespace eval ::sdc_record {
    variable records {}
    variable depth 0

    # Value flags and plain flags of each command that is recorded
    variable grammar {
        create_clock {{-name -period -waveform} {-add}}
        set_propagated_clock {{} {}}
        set_clock_uncertainty {{-from -to -rise_from -rise_to -fall_from -fall_to} {-setup -hold -rise -fall}}
        set_timing_derate {{} {-early -late -cell_delay -net_delay -cell_check -data -clock -rise -fall}}
        set_case_analysis {{} {}}
        set_load {{-corner} {-pin_load -wire_load -subtract_pin_load -min -max}}
        set_driving_cell {{-lib_cell -library -pin -from_pin -input_transition_rise -input_transition_fall -multiply_by}
                          {-rise -fall -min -max -dont_scale -no_design_rule}}
        set_input_delay {{-clock -reference_pin} {-clock_fall -level_sensitive -rise -fall -max -min -add_delay
                                                  -network_latency_included -source_latency_included}}
        set_output_delay {{-clock -reference_pin} {-clock_fall -level_sensitive -rise -fall -max -min -add_delay
                                                   -network_latency_included -source_latency_included}}
        set_max_delay {{-from -to -through -rise_from -rise_to -fall_from -fall_to -rise_through -fall_through}
                       {-ignore_clock_latency -rise -fall -reset_path}}
        set_min_delay {{-from -to -through -rise_from -rise_to -fall_from -fall_to -rise_through -fall_through}
                       {-ignore_clock_latency -rise -fall -reset_path}}
        set_false_path {{-from -to -through -rise_from -rise_to -fall_from -fall_to -rise_through -fall_through}
                        {-setup -hold -rise -fall -reset_path}}
        set_multicycle_path {{-from -to -through -rise_from -rise_to -fall_from -fall_to -rise_through -fall_through}
                             {-setup -hold -start -end -rise -fall -reset_path}}
    }

    # Recorded word for word, with names for objects, should they ever appear
    variable verbatim {
        create_generated_clock set_clock_groups set_clock_latency set_clock_transition set_clock_sense set_sense
        set_disable_timing set_input_transition set_max_transition set_max_capacitance set_max_fanout
        set_min_pulse_width set_max_time_borrow set_logic_zero set_logic_one set_logic_dc set_data_check
        group_path set_ideal_network set_resistance set_annotated_delay set_annotated_check
    }

    proc object {word} {
        if {[regexp {^_[0-9a-f]+_p_(\w+)$} $word -> type]} {
            if {$type in {LibertyCell Clock}} {
                return $type:[get_name $word]
            }
            return $type:[get_full_name $word]
        }
        return ?:$word
    }

    proc objects {words} {
        lmap word $words { object $word }
    }

    # A name without its type, for flags that take one object of a known kind
    proc bare {word} {
        regsub {^[^:]*:} [object $word] {}
    }

    proc number {word} {
        regsub {^\?:} $word {} word
        if {[string is double -strict $word]} {
            return [format %.4f $word]
        }
        return $word
    }

    # flags (dict), positional words
    proc parse {command words} {
        variable grammar
        lassign [dict get $grammar $command] valued plain
        set flags {}
        set positional {}
        for {set index 0} {$index < [llength $words]} {incr index} {
            set word [lindex $words $index]
            if {[string match -* $word] && ![string is double -strict $word]} {
                if {$word in $valued} {
                    incr index
                    dict set flags $word [lindex $words $index]
                } elseif {$word in $plain} {
                    dict set flags $word 1
                } else {
                    error "sdc_record: $command has no flag $word that this record knows"
                }
            } else {
                lappend positional $word
            }
        }
        list $flags $positional
    }

    # Either of two flags, or both when neither is given
    proc sides {flags first second} {
        set found {}
        foreach flag [list $first $second] {
            if {[dict exists $flags $flag]} {
                lappend found [string range $flag 1 end]
            }
        }
        if {![llength $found]} {
            set found [list [string range $first 1 end] [string range $second 1 end]]
        }
        return $found
    }

    proc add {line} {
        variable records
        lappend records $line
    }

    proc record {command words} {
        variable verbatim
        if {$command in $verbatim} {
            set parts [lmap word $words { join [lmap part $word { number [object $part] }] , }]
            add "$command [join $parts { }]"
            return
        }
        lassign [parse $command $words] flags positional
        switch $command {
            create_clock {
                set period [dict get $flags -period]
                set waveform [list 0 [expr {$period / 2.0}]]
                if {[dict exists $flags -waveform]} {
                    set waveform [dict get $flags -waveform]
                }
                set waveform [lmap edge $waveform { number $edge }]
                foreach source [objects [lindex $positional 0]] {
                    add "create_clock [dict get $flags -name] period=[number $period] waveform=[join $waveform ,] $source"
                }
            }
            set_propagated_clock {
                foreach clock [objects [lindex $positional 0]] {
                    add "set_propagated_clock $clock"
                }
            }
            set_clock_uncertainty {
                lassign $positional value targets
                set between {}
                foreach flag {-from -to -rise_from -rise_to -fall_from -fall_to} {
                    if {[dict exists $flags $flag]} {
                        lappend between $flag=[join [objects [dict get $flags $flag]] ,]
                    }
                }
                # A bare name here is a clock's.
                set targets [lmap target [objects $targets] {
                    if {[string match ?:* $target] && [llength [get_clocks -quiet [string range $target 2 end]]]} {
                        string cat Clock: [string range $target 2 end]
                    } else {
                        set target
                    }
                }]
                foreach side [sides $flags -setup -hold] {
                    foreach target $targets {
                        add "set_clock_uncertainty $side [number $value] $between $target"
                    }
                }
            }
            set_timing_derate {
                lassign $positional value targets
                set types {}
                foreach type {cell_delay net_delay cell_check} {
                    if {[dict exists $flags -$type]} {
                        lappend types $type
                    }
                }
                if {![llength $types]} {
                    set types {cell_delay net_delay}
                }
                set targets [expr {[llength $targets] ? [objects $targets] : "design"}]
                foreach side [sides $flags -early -late] {
                    foreach type $types {
                        foreach edge [sides $flags -rise -fall] {
                            foreach path [sides $flags -data -clock] {
                                foreach target $targets {
                                    add "set_timing_derate $side $type $edge $path [number $value] $target"
                                }
                            }
                        }
                    }
                }
            }
            set_case_analysis {
                lassign $positional value targets
                foreach target [objects $targets] {
                    add "set_case_analysis $value $target"
                }
            }
            set_load {
                lassign $positional value targets
                set kind [expr {[dict exists $flags -wire_load] ? "wire_load" : "pin_load"}]
                foreach side [sides $flags -min -max] {
                    foreach target [objects $targets] {
                        add "set_load $kind $side [number $value] $target"
                    }
                }
            }
            set_driving_cell {
                set cell [bare [dict get $flags -lib_cell]]
                set pin [expr {[dict exists $flags -pin] ? [dict get $flags -pin] : "-"}]
                set from [expr {[dict exists $flags -from_pin] ? [dict get $flags -from_pin] : "-"}]
                set library [expr {[dict exists $flags -library] ? "library=[dict get $flags -library]" : ""}]
                foreach side [sides $flags -min -max] {
                    foreach edge [sides $flags -rise -fall] {
                        set slew 0
                        if {[dict exists $flags -input_transition_$edge]} {
                            set slew [dict get $flags -input_transition_$edge]
                        }
                        foreach target [objects [lindex $positional 0]] {
                            add "set_driving_cell $side $edge $cell pin=$pin from=$from slew=[number $slew] $library $target"
                        }
                    }
                }
            }
            set_input_delay - set_output_delay {
                lassign $positional value targets
                set clock [expr {[dict exists $flags -clock] ? [bare [dict get $flags -clock]] : "-"}]
                set reference [expr {[dict exists $flags -reference_pin] ? [bare [dict get $flags -reference_pin]] : "-"}]
                set extras {}
                foreach flag {-clock_fall -level_sensitive -network_latency_included -source_latency_included} {
                    if {[dict exists $flags $flag]} {
                        lappend extras [string range $flag 1 end]
                    }
                }
                foreach side [sides $flags -min -max] {
                    foreach edge [sides $flags -rise -fall] {
                        foreach target [objects $targets] {
                            add "$command $side $edge [number $value] clock=$clock reference=$reference $extras $target"
                        }
                    }
                }
            }
            default {
                # Path exceptions, one line for each start and end
                set value [expr {[llength $positional] ? [number [lindex $positional 0]] : "-"}]
                switch $command {
                    set_false_path {
                        set kinds [sides $flags -setup -hold]
                    }
                    set_multicycle_path {
                        set kinds [expr {[dict exists $flags -hold] ? "hold" : "setup"}]
                    }
                    default {
                        set kinds [expr {$command eq "set_max_delay" ? "setup" : "hold"}]
                    }
                }
                set extras {}
                foreach flag {-ignore_clock_latency -start -end -rise -fall} {
                    if {[dict exists $flags $flag]} {
                        lappend extras [string range $flag 1 end]
                    }
                }
                set through {}
                foreach flag {-through -rise_through -fall_through} {
                    if {[dict exists $flags $flag]} {
                        lappend through $flag=[join [lsort [objects [dict get $flags $flag]]] ,]
                    }
                }
                set starts {}
                set ends {}
                foreach flag {-from -rise_from -fall_from} {
                    if {[dict exists $flags $flag]} {
                        lappend starts {*}[lmap start [objects [dict get $flags $flag]] { string cat $flag= $start }]
                    }
                }
                foreach flag {-to -rise_to -fall_to} {
                    if {[dict exists $flags $flag]} {
                        lappend ends {*}[lmap end [objects [dict get $flags $flag]] { string cat $flag= $end }]
                    }
                }
                if {![llength $starts]} {
                    set starts -from=*
                }
                if {![llength $ends]} {
                    set ends -to=*
                }
                foreach kind $kinds {
                    foreach start $starts {
                        foreach end $ends {
                            add "$command $kind $value $extras $start $through $end"
                        }
                    }
                }
            }
        }
    }

    # Only the outermost call counts, since some commands call others.
    proc enter {call operation} {
        variable depth
        incr depth
        if {$depth == 1} {
            record [namespace tail [lindex $call 0]] [lrange $call 1 end]
        }
    }

    proc leave {call code result operation} {
        variable depth
        incr depth -1
    }

    proc commands {} {
        variable grammar
        variable verbatim
        concat [dict keys $grammar] $verbatim
    }

    # A command imported from a namespace is traced at its origin too, since
    # a file read inside that namespace calls it there.
    proc traced {} {
        set found {}
        foreach command [commands] {
            if {[info commands ::$command] eq ""} continue
            lappend found ::$command
            set origin [namespace origin ::$command]
            if {$origin ne "::$command"} {
                lappend found $origin
            }
        }
        return $found
    }

    proc start {} {
        foreach command [traced] {
            trace add execution $command enter ::sdc_record::enter
            trace add execution $command leave ::sdc_record::leave
        }
    }

    proc stop {} {
        foreach command [traced] {
            trace remove execution $command enter ::sdc_record::enter
            trace remove execution $command leave ::sdc_record::leave
        }
    }

    proc write {path} {
        variable records
        set file [open $path w]
        foreach line [lsort -unique $records] {
            puts $file [regsub -all { +} [string trim $line] { }]
        }
        close $file
        return [llength [lsort -unique $records]]
    }
}
