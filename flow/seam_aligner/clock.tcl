# Seam aligner clock trees

set block [ord::get_db_block]

# Macro clock pins
# The tree builder would give the 20 macros a tree of their own and clock
# them well ahead of the registers. Their clock pins leave the clock net for
# the build and are hung on the register tree afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend macro_clock_pins $pin [$pin getNet]
    $pin disconnect
}

# Register trees
# Skew is held to 30 ps, the room that the port registers have against the
# mean arrival. The trunk gets its own rule below, not the builder's.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -max_skew 30 -apply_ndr none

# Trunk rule
# The clock port's net and the two buffer levels below it run at twice the
# width and spacing on M4 to M7.
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
foreach clock {clk pclk} {
    set level [list [[$block findBTerm $clock] getNet]]
    for {set depth 0} {$depth < 3} {incr depth} {
        set next {}
        foreach net $level {
            assign_ndr -ndr clock_trunk -net [$net getName]
            foreach term [$net getITerms] {
                set inst [$term getInst]
                if {[$term isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set level $next
    }
}

# Macro branch
# Each macro's clock pin joins the tree net near it whose arrival at the slow
# corner is closest to 60 ps before the registers' mean. The read data gets
# that time, and the 1,800 macro inputs need fewer hold buffers.
proc late_arrival {pin} {
    with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
    if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        return ""
    }
    return $late
}

set ::clock_tree_built 1
estimate_parasitics -placement
set target [expr {[mean_clock_arrival clk slow] - 60.0}]
set candidates {}
set level [list [[$block findBTerm clk] getNet]]
while {[llength $level] > 0} {
    set next {}
    foreach net $level {
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {[$term isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                set output [$inst findITerm Y]
                set arrival [late_arrival [get_pins [$inst getName]/Y]]
                if {$arrival ne ""} {
                    lappend candidates [$output getNet] $inst $arrival
                }
                lappend next [$output getNet]
            }
        }
    }
    set level $next
}

# Each macro gets a buffer of its own beside its clock pin, fed from an
# ungated tree net close by. The search starts 20 um around the pin and
# widens until it holds a few nets, because a long wire on the buffer's input
# does not speed up at the fast corner as the cells do.
proc pick_tree_net {candidates x y aim} {
    for {set reach 20.0} {1} {set reach [expr {2 * $reach}]} {
        set near {}
        foreach {tree_net driver arrival} $candidates {
            lassign [$driver getLocation] bx by
            if {[ord::dbu_to_microns [expr {abs($bx - $x) + abs($by - $y)}]] <= $reach} {
                lappend near $tree_net $arrival
            }
        }
        if {[llength $near] >= 6} break
    }
    set nearest ""
    set best 0
    foreach {tree_net arrival} $near {
        if {$nearest eq "" || abs($arrival - $aim) < $best} {
            set nearest $tree_net
            set best [expr {abs($arrival - $aim)}]
        }
    }
    return [list $nearest [dict get $near $nearest]]
}

set branches {}
foreach {pin net} $macro_clock_pins {
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set index [expr {[llength $branches] / 4}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] macro_clock_buffer_$index]
    set branch_net [odb::dbNet_create $block macro_clock_net_$index]
    $branch_net setSigType CLOCK
    [$buffer findITerm Y] connect $branch_net
    $pin connect $branch_net
    $buffer setLocation $x [expr {$y - [ord::microns_to_dbu 1.0]}]
    $buffer setPlacementStatus PLACED
    lappend branches $pin $buffer $x $y
}
global_connect

# The first pass guesses 20 ps for the buffer and its wire, and the second
# takes what the first one measured for each macro.
set overheads [dict create]
foreach {pin buffer x y} $branches {
    dict set overheads $pin 20.0
}
for {set pass 0} {$pass < 2} {incr pass} {
    set fed [dict create]
    foreach {pin buffer x y} $branches {
        lassign [pick_tree_net $candidates $x $y [expr {$target - [dict get $overheads $pin]}]] tree_net arrival
        [$buffer findITerm A] connect $tree_net
        dict set fed $pin $arrival
    }
    estimate_parasitics -placement
    set arrivals {}
    foreach {pin buffer x y} $branches {
        set arrival [late_arrival [get_pins [[$pin getInst] getName]/clk]]
        dict set overheads $pin [expr {$arrival - [dict get $fed $pin]}]
        lappend arrivals [format %.0f $arrival]
    }
}
puts [format "clock: macro clock pins arrive at %s ps, aimed at %.0f" [join $arrivals {, }] $target]
