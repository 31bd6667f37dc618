# Receiver port paths and macro clock lead of a stage, at SS setup and FF hold
# Environment: BUILD_DIR, FLOW_BLOCK, SDC_FILE, FLOW_HOOKS, CLK_PERIOD_PS,
# REPORT_STAGE, REPORT_OUT (the TSV written) and, for a routed stage,
# REPORT_SPEF. Without REPORT_SPEF the wires are estimated from placement.

source [file dirname [file dirname [file normalize [info script]]]]/flow/lib/stage.tcl
set ::clock_tree_built 1
load_stage $::env(REPORT_STAGE)
if {[info exists ::env(REPORT_SPEF)]} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(REPORT_SPEF)
    }
} else {
    estimate_parasitics -placement
}

# The port budgets count from the register nearest the mean arrival, which
# is only known once the wires are, so the constraints are read again.
read_constraints
set_cmd_units -time ps -distance um
set block [ord::get_db_block]
set out [open $::env(REPORT_OUT) w]

proc midway {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return nan
    }
    return [expr {($early + $late) / 2.0}]
}

proc slack_ps {path} {
    expr {[$path slack] * 1e12}
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set mean_slow [mean_clock_arrival clk slow]
set mean_fast [mean_clock_arrival clk fast]
puts $out [format "mean\t%.1f\t%.1f" $mean_slow $mean_fast]
puts $out "# port\tregister\tsetup_ss\thold_ff\thold_cells\tbuffers\tdistance_um\tclock_ss\tclock_ff\tmaster"

# Receiver ports
set ports [get_ports {rx_valid rx_data* rx_seam* rx_side rx_last}]
foreach port $ports {
    set name [get_full_name $port]
    set setup [lindex [find_timing_paths -path_delay max -from $port -scene slow -group_path_count 1] 0]
    set hold [lindex [find_timing_paths -path_delay min -from $port -scene fast -group_path_count 1] 0]
    set hold_cells 0
    set buffers 0
    foreach point [$hold points] {
        set pin [$point pin]
        if {[$pin is_top_level_port] || ![$pin is_driver]} continue
        set cell [get_property [$pin instance] ref_name]
        if {[string match HB* $cell]} {
            incr hold_cells
        } elseif {[string match BUF* $cell]} {
            incr buffers
        }
    }
    set end [$setup pin]
    set inst [$block findInst [get_name [$end instance]]]
    if {$inst eq "NULL"} {
        set inst [$block findInst [get_full_name [$end instance]]]
    }
    set clock_pin [get_pins [get_full_name [$end instance]]/CLK]
    lassign [centre $inst] x y
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    puts $out [join [list $name [get_full_name [$end instance]] [format %.1f [slack_ps $setup]] \
        [format %.1f [slack_ps $hold]] $hold_cells $buffers [format %.1f $distance] \
        [format %.1f [expr {[midway $clock_pin slow] - $mean_slow}]] \
        [format %.1f [expr {[midway $clock_pin fast] - $mean_fast}]] \
        [get_property [$end instance] ref_name]] \t]
}
set path [lindex [find_timing_paths -path_delay max -to [get_ports rx_ready] -scene slow] 0]
set hold [lindex [find_timing_paths -path_delay min -to [get_ports rx_ready] -scene fast] 0]
puts $out [format "rx_ready\t-\t%.1f\t%.1f" [slack_ps $path] [slack_ps $hold]]

# Macro clock lead
puts $out "# macro\tclock_ss\tlead_ss\tclock_ff\tlead_ff\tread_ss\twrite_ss\thold_in_ff\thold_cells_in"
set hold_total 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [plain_name $inst]
    set cell [get_cells $name]
    set clock_pin [get_pins $name/clk]
    set slow [midway $clock_pin slow]
    set fast [midway $clock_pin fast]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set inputs {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_name $pin] ne "clk"} {
            lappend inputs $pin
        }
    }
    set read [lindex [find_timing_paths -path_delay max -from $outputs -scene slow] 0]
    set write [lindex [find_timing_paths -path_delay max -to $inputs -scene slow] 0]
    set hold [lindex [find_timing_paths -path_delay min -to $inputs -scene fast] 0]

    # Delay cells that feed the macro's inputs, traced back through buffers
    set count 0
    foreach term [$inst getITerms] {
        if {![$term isInputSignal] || [[$term getMTerm] getName] eq "clk"} continue
        set net [$term getNet]
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set master [[[$driver getInst] getMaster] getName]
            if {[string match HB* $master]} {
                incr count
            } elseif {![string match BUF* $master]} {
                break
            }
            set net [[[$driver getInst] findITerm A] getNet]
        }
    }
    incr hold_total $count
    puts $out [join [list $name [format %.1f $slow] [format %.1f [expr {$mean_slow - $slow}]] \
        [format %.1f $fast] [format %.1f [expr {$mean_fast - $fast}]] \
        [format %.1f [slack_ps $read]] [format %.1f [slack_ps $write]] [format %.1f [slack_ps $hold]] $count] \t]
}

# Whole block
set hold_cells 0
foreach inst [$block getInsts] {
    if {[string match HB* [[$inst getMaster] getName]]} {
        incr hold_cells
    }
}
set setup [lindex [find_timing_paths -path_delay max -scene slow -sort_by_slack] 0]
set hold [lindex [find_timing_paths -path_delay min -scene fast -sort_by_slack] 0]
puts $out [format "block\tsetup_ss %.1f\thold_ff %.1f\thold_cells %d\tmacro_input_hold_cells %d\tworst_setup %s\tworst_hold %s" \
    [slack_ps $setup] [slack_ps $hold] $hold_cells $hold_total [get_full_name [$setup pin]] [get_full_name [$hold pin]]]
close $out
puts "receiver_report: $::env(REPORT_OUT)"
