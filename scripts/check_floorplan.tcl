# Holds the placed design and the flow's settings to the floorplan and scan targets

set def_file $::env(CHECK_DEF)
set chain_report $::env(CHECK_CHAINS)
set setup_file $::env(CHECK_SETUP)
set platform $::env(FLOW_HOME)/platforms/asap7

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}
proc um {value} { ord::dbu_to_microns $value }

foreach file [list $def_file $chain_report $setup_file] {
    if {![file readable $file]} {
        error "check_floorplan: cannot read $file"
    }
}
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
             fakeram_256x128.lef fakeram_256x64.lef} {
    read_lef $platform/lef/$lef
}
read_def $def_file
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# Utilization: cells, taps and macros over the core. Fill and decap cells
# of a routed block take room that is free, so they are not counted.
set cell_area 0
set tap_area 0
set macro_area 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[string match TAPCELL* $name]} {
        set tap_area [expr {$tap_area + $area}]
    } elseif {![string match FILLER* $name] && ![string match DECAP* $name]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [expr {[$core dx] * double([$core dy])}]
set utilisation [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
puts [format "utilisation %.1f%% (cells %.0f, taps %.0f, macros %.0f um2; target 53%%)" $utilisation \
          [expr {$cell_area / $dbu2}] [expr {$tap_area / $dbu2}] [expr {$macro_area / $dbu2}]]
if {abs($utilisation - 53.0) > 2.0} {
    fail [format "utilisation %.1f%% is outside 53 +- 2%%" $utilisation]
}

# Aspect ratio 2:1
set aspect [expr {$core_width / $core_height}]
puts [format "core %.2f x %.2f um, aspect %.2f" $core_width $core_height $aspect]
if {$aspect < 1.9 || $aspect > 2.1} {
    fail [format "aspect ratio %.2f is outside 1.9 to 2.1" $aspect]
}

# Macros: 20, turned R0 or MY only
puts "macros [llength $macros]"
if {[llength $macros] != 20} {
    fail "[llength $macros] macros where 20 are planned"
}
foreach inst $macros {
    if {[$inst getOrient] ni {R0 MY}} {
        fail "[$inst getName] is placed [$inst getOrient]; only R0 and MY keep its pins on a vertical edge"
    }
}

# Channels: a macro whose pins face east (MY) looks across 15 um at one whose
# pins face west (R0), or at open rows of at least that width.
set tolerance 0.11
foreach inst $macros {
    if {[$inst getOrient] ne "MY"} continue
    set box [$inst getBBox]
    set facing ""
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$other getOrient] eq "R0" && [$other_box xMin] > [$box xMax] &&
            [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
            if {$facing eq "" || [$other_box xMin] < [[$facing getBBox] xMin]} {
                set facing $other
            }
        }
    }
    if {$facing eq ""} continue
    set width [um [expr {[[$facing getBBox] xMin] - [$box xMax]}]]
    if {abs($width - 15.0) > $tolerance} {
        fail [format "channel between %s and %s is %.3f um, not 15" [$inst getName] [$facing getName] $width]
    }
}

# Rows beside a macro are at least 14 um long, or they get no taps.
set short 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set beside 0
    foreach inst $macros {
        set macro_box [$inst getBBox]
        set near [ord::microns_to_dbu 1.0]
        if {[$box yMin] < [$macro_box yMax] && [$box yMax] > [$macro_box yMin] &&
            ([$box xMax] >= [$macro_box xMin] - $near && [$box xMin] <= [$macro_box xMax] + $near)} {
            set beside 1
        }
    }
    if {$beside && [um [$box dx]] < 14.0} {
        if {$short < 5} {
            fail [format "row %s beside a macro is %.2f um long" [$row getName] [um [$box dx]]]
        }
        incr short
    }
}
if {$short > 5} {
    fail "[expr {$short - 5}] more rows beside macros are shorter than 14 um"
}

# Pin sides: receiver west, ISP east, the rest south
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} continue
    set box [$term getBBox]
    if {[$box xMin] <= [$die xMin]} {
        set side west
    } elseif {[$box xMax] >= [$die xMax]} {
        set side east
    } elseif {[$box yMin] <= [$die yMin]} {
        set side south
    } elseif {[$box yMax] >= [$die yMax]} {
        set side north
    } else {
        set side none
    }
    if {[string match rx_* $name]} {
        set wanted west
    } elseif {[string match isp_* $name]} {
        set wanted east
    } else {
        set wanted south
    }
    if {$side ne $wanted} {
        fail "pin $name is on the $side edge, not $wanted"
    }
}

# Signal layers: the flow routes signals on M7 at most, and no signal pin is higher.
set file [open $setup_file]
set settings [read $file]
close $file
if {![regexp -line {set_routing_layers\s+-signal\s+M(\d)-M(\d)} $settings -> low high]} {
    fail "$setup_file sets no signal routing layers"
} elseif {$high > 7} {
    fail "signals are routed up to M$high, above M7"
}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {$level > 7} {
                fail "pin [$term getName] is on [[$box getTechLayer] getName]"
            }
        }
    }
}

# Scan chains
# The stitching's report must list every chain, and each chain is traced in
# the design from its scan_in port to its scan_out port, through the SI pins.
set file [open $chain_report]
set reported [regexp -all -line -inline {^chain (\d+) flops (\d+) } [read $file]]
close $file
if {[llength $reported] == 0} {
    error "check_floorplan: $chain_report has no chain section (lines 'chain N flops M ...')"
}

# Buffers, hold cells and inverters on a chain, such as one at a scan port or
# those that timing repair puts on a flop's output, are passed through when
# no scan pin hangs on the net itself. Timing repair uses the clock inverters
# (CKINVDC) on data nets too.
proc next_load {net} {
    set buffers {}
    foreach term [$net getITerms] {
        set pin [[$term getMTerm] getName]
        set master [[[$term getInst] getMaster] getName]
        if {$pin eq "SI" || ($pin eq "D" && [string match DLL* $master]) || ($pin eq "A" && [string match scan_out_gate_* [[$term getInst] getName]])} {
            return $term
        }
        if {$pin eq "A" && [regexp {^(BUF|HB|INV|CKINV)} $master]} {
            lappend buffers [$term getInst]
        }
    }
    foreach buffer $buffers {
        set found [next_load [[$buffer findITerm Y] getNet]]
        if {$found ne ""} {
            return $found
        }
    }
    return ""
}

set lengths {}
set chain 0
while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
    set loads [[$port getNet] getITerms]
    while {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set inner [[[[lindex $loads 0] getInst] findITerm Y] getNet]
        set loads [lsearch -all -inline -not -exact [$inner getITerms] [[[lindex $loads 0] getInst] findITerm Y]]
    }
    if {[llength $loads] != 1 || [[lindex $loads 0] getInst] eq "NULL"} {
        fail "scan_in\[$chain\] does not drive one scan input gate"
        lappend lengths 0
        incr chain
        continue
    }
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    set flops 0
    set ended 0
    for {set step 0} {$step < 100000} {incr step} {
        set term [next_load $net]
        if {$term eq ""} break
        set inst [$term getInst]
        if {[string match scan_out_gate_* [$inst getName]]} {
            set ended 1
            break
        }
        if {[[$term getMTerm] getName] eq "SI"} {
            incr flops
            set net [[$inst findITerm QN] getNet]
        } else {
            set net [[$inst findITerm Q] getNet]
        }
    }
    if {!$ended} {
        fail "scan chain $chain does not reach scan_out\[$chain\]"
    }
    lappend lengths $flops
    incr chain
}
puts "scan chains $chain: [join $lengths {, }] flops"
if {$chain != 8} {
    fail "$chain scan chains where 8 are planned"
}
if {[llength $reported] / 3 != $chain} {
    fail "the stitching reports [expr {[llength $reported] / 3}] chains and the design has $chain"
}
if {$chain > 0} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    if {$shortest == 0 || $longest > 1.05 * $shortest} {
        fail "scan chains of $shortest to $longest flops are not balanced within 5%"
    }
}

if {[llength $failures]} {
    error "check_floorplan: [llength $failures] failures, first: [lindex $failures 0]"
}
puts "check_floorplan: pass"
