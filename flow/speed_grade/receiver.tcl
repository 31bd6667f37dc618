# Sensor receiver first stage

# First-stage registers of the receiver pins
proc receiver_registers {} {
    set block [ord::get_db_block]
    set registers {}
    foreach inst [$block getInsts] {
        if {[regexp {^u_receiver/in_(data|valid|seam|side|last)_q} [plain_name $inst]]} {
            lappend registers $inst
        }
    }
    return $registers
}

# Hold on the receiver pins
# Each pin's input buffer and one delay cell after it are sized together, so
# that hold at the fast corner is met by the margin and no more. Every extra
# ps at FF costs about two at SS, where the port window is spent. SLVT
# delay cells come first because their SS to FF ratio is the lowest.
set receiver_first_cells {BUFx2_ASAP7_75t_SL HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL
    HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L
    HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set receiver_delay_cells $receiver_first_cells

proc port_slack {port delay_type scene} {
    set path [lindex [find_timing_paths -path_delay $delay_type -from $port -scene $scene] 0]
    expr {[$path slack] * 1e12}
}

proc size_receiver_hold {margin} {
    global receiver_first_cells receiver_delay_cells
    set block [ord::get_db_block]
    unset_dont_use [concat $receiver_first_cells $receiver_delay_cells]
    set ports [get_ports {rx_valid rx_data* rx_seam* rx_side rx_last}]
    foreach port $ports {
        set name [get_full_name $port]
        set loads {}
        foreach term [[[$block findBTerm $name] getNet] getITerms] {
            if {[$term isInputSignal]} {
                lappend loads $term
            }
        }
        if {[llength $loads] != 1} {
            error "receiver: $name drives [llength $loads] pins, not one input buffer"
        }
        set buffer [[lindex $loads 0] getInst]
        set ends {}
        foreach term [[[$buffer findITerm Y] getNet] getITerms] {
            if {[$term isInputSignal]} {
                lappend ends [get_pins [plain_name [$term getInst]]/[[$term getMTerm] getName]]
            }
        }
        lassign [$buffer getLocation] x y
        set delay [insert_buffer -buffer_cell HB1xp67_ASAP7_75t_SL -load_pins $ends \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name receiver_hold -net_name receiver_hold]
        set buffer_name [plain_name $buffer]
        set delay_name [get_full_name $delay]

        set best ""
        foreach first $receiver_first_cells {
            replace_cell $buffer_name $first
            foreach second $receiver_delay_cells {
                replace_cell $delay_name $second
                set hold [port_slack $port min fast]
                if {$hold < $margin} continue
                set setup [port_slack $port max slow]
                if {$best eq "" || $setup > [lindex $best 0]} {
                    set best [list $setup $hold $first $second]
                }
            }
        }
        if {$best eq ""} {
            error "receiver: $name misses hold with every pair of cells"
        }
        lassign $best setup hold first second
        replace_cell $buffer_name $first
        replace_cell $delay_name $second
        puts [format "receiver: %s %s and %s, setup %.1f ps at SS, hold %.1f ps at FF" \
                  $name $first $second $setup $hold]
    }
    set_dont_use [concat $receiver_first_cells $receiver_delay_cells]
}

# Receiver cells again on sign-off's parasitics
# The pair that size_receiver_hold placed on each pin is sized again, with
# the same rule, on the parasitics that sign-off extracts from the routed
# block, which read setup a few ps worse than the flow's.
# Names of a receiver pin's input buffer and the delay cell after it
proc receiver_pair {name} {
    set block [ord::get_db_block]
    set loads {}
    foreach term [[[$block findBTerm $name] getNet] getITerms] {
        if {[$term isInputSignal]} {
            lappend loads [$term getInst]
        }
    }
    if {[llength $loads] != 1} {
        error "receiver: $name drives [llength $loads] pins, not one input buffer"
    }
    set buffer [lindex $loads 0]
    set delays {}
    foreach term [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$term isInputSignal] && [string match receiver_hold* [plain_name [$term getInst]]]} {
            lappend delays [$term getInst]
        }
    }
    if {[llength $delays] != 1} {
        error "receiver: the buffer of $name drives [llength $delays] receiver delay cells, not one"
    }
    list [plain_name $buffer] [plain_name [lindex $delays 0]]
}

proc resize_receiver_cells {margin} {
    global receiver_first_cells receiver_delay_cells
    unset_dont_use [concat $receiver_first_cells $receiver_delay_cells]
    foreach port [get_ports {rx_valid rx_data* rx_seam* rx_side rx_last}] {
        set name [get_full_name $port]
        lassign [receiver_pair $name] buffer_name delay_name
        set best ""
        foreach first $receiver_first_cells {
            replace_cell $buffer_name $first
            foreach second $receiver_delay_cells {
                replace_cell $delay_name $second
                set hold [port_slack $port min fast]
                if {$hold < $margin} continue
                set setup [port_slack $port max slow]
                if {$best eq "" || $setup > [lindex $best 0]} {
                    set best [list $setup $hold $first $second]
                }
            }
        }
        if {$best eq ""} {
            error "receiver: $name misses hold with every pair of cells"
        }
        lassign $best setup hold first second
        replace_cell $buffer_name $first
        replace_cell $delay_name $second
        puts [format "receiver: %s %s and %s, setup %.1f ps at SS, hold %.1f ps at FF" \
                  $name $first $second $setup $hold]
    }
    set_dont_use [concat $receiver_first_cells $receiver_delay_cells]
}

# Receiver cells balanced between setup and hold
# Release 3.1 sizes each pin's pair once more after the hold repair, from a
# wider choice of cells, for the largest of the smaller of setup at SS and
# hold at FF. A fixed hold margin can leave a pin short of setup where
# another pair gives a little of both.
set receiver_balance_cells [concat $receiver_first_cells {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R
    BUFx3_ASAP7_75t_SL HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}]

proc balance_receiver_cells {} {
    global receiver_balance_cells
    unset_dont_use $receiver_balance_cells
    set worst ""
    foreach port [get_ports {rx_valid rx_data* rx_seam* rx_side rx_last}] {
        set name [get_full_name $port]
        lassign [receiver_pair $name] buffer_name delay_name
        set best ""
        foreach first $receiver_balance_cells {
            replace_cell $buffer_name $first
            foreach second $receiver_balance_cells {
                replace_cell $delay_name $second
                set setup [port_slack $port max slow]
                set hold [port_slack $port min fast]
                set score [expr {min($setup, $hold)}]
                if {$best eq "" || $score > [lindex $best 0]} {
                    set best [list $score $setup $hold $first $second]
                }
            }
        }
        lassign $best score setup hold first second
        replace_cell $buffer_name $first
        replace_cell $delay_name $second
        puts [format "receiver: %s balanced with %s and %s, setup %.1f ps at SS, hold %.1f ps at FF" \
                  $name $first $second $setup $hold]
        if {$worst eq "" || $score < $worst} {
            set worst $score
        }
    }
    set_dont_use $receiver_balance_cells
    puts [format "receiver: worst of setup and hold after balancing %.1f ps" $worst]
}
