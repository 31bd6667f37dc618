# Seam aligner clock trees

set block [ord::get_db_block]

# Macro clock pins
# The tree builder would put the 20 macros on the register tree and clock
# them well ahead of the registers. Their clock pins leave the clock net for
# the build and get a branch of their own afterwards. A macro behind a clock
# gate of its own joins the branch at the gate's clock pin.
set macro_pins {}
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend macro_pins $pin
    foreach term [[$pin getNet] getITerms] {
        if {[$term isOutputSignal] && [string match ICG* [[[$term getInst] getMaster] getName]]} {
            set pin [[$term getInst] findITerm CLK]
        }
    }
    lappend macro_clock_pins $pin [$pin getNet]
    $pin disconnect
}

# Register trees
# Skew is held to 30 ps, the room that the port registers have against the
# mean arrival. The trunk gets its own rule below, not the builder's.
if {![info exists register_root_buffer]} {set register_root_buffer BUFx16f_ASAP7_75t_L}
if {![info exists register_buffers]} {set register_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}}
clock_tree_synthesis -root_buf $register_root_buffer -buf_list $register_buffers \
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
# The 20 macro clock pins get a tree of their own, rooted beside the root
# buffer of clk and fed from the clock port's net through a chain of delay
# buffers. The chain sets the branch's insertion ahead of the registers' mean
# at the slow corner, and the branch's own skew is bounded, so that every
# macro leads by about 60 ps once routed: the read data gets that time, and
# the 1,800 macro inputs need fewer hold buffers. Tapping register tree nets
# near each macro instead spread the pins over 100 ps, or loaded the trunk
# and slowed the registers below it. Arrivals are taken midway between early
# and late, as the registers' mean is. The lead is aimed at 50 ps on the
# placement estimate, because routing took the branch another 9 to 14 ps
# ahead of the registers in trial layouts.
if {![info exists macro_lead]} {set macro_lead 50.0}

proc midway_arrival {pin} {
    with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock: no arrival of clk at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

set root_net ""
set port_net [[$block findBTerm clk] getNet]
foreach term [$port_net getITerms] {
    if {[$term isInputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} {
        set root_buffer [$term getInst]
        set root_net [[$root_buffer findITerm Y] getNet]
    }
}
if {$root_net eq ""} {
    error "clock: the clk port drives no root buffer"
}
lassign [$root_buffer getLocation] root_x root_y

set macro_net [odb::dbNet_create $block macro_clock_net]
$macro_net setSigType CLOCK
foreach {pin net} $macro_clock_pins {
    $pin connect $macro_net
}
if {![info exists macro_feed_buffer]} {set macro_feed_buffer BUFx12f_ASAP7_75t_L}
set feed [odb::dbInst_create $block [[ord::get_db] findMaster $macro_feed_buffer] macro_clock_feed]
[$feed findITerm A] connect $port_net
[$feed findITerm Y] connect $macro_net
$feed setLocation $root_x $root_y
$feed setPlacementStatus PLACED
global_connect

if {![info exists macro_buffers]} {set macro_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}}
clock_tree_synthesis -clk_nets macro_clock_net -buf_list $macro_buffers \
    -max_skew 30 -max_slew 40 -distance_between_buffers 80 \
    -sink_clustering_size 2 -sink_clustering_max_diameter 40 -apply_ndr none

# Delay chain between the clock port's net and the branch's feed, mended over a few
# passes at the delay that each buffer was seen to give
set ::clock_tree_built 1
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# Register tree insertion
# A layout that takes the place of an earlier one at the chip top holds the
# registers' mean arrival at the slow corner to that layout's, given as
# register_insertion in ps on placement estimates. Delay buffers between the
# clock port's net and the root buffer make up the difference.
if {[info exists register_insertion]} {
    set root_delays {}
    set root_step 15.0
    for {set pass 0} {$pass < 5} {incr pass} {
        estimate_parasitics -placement
        set mean [mean_clock_arrival clk slow]
        set count [expr {int(round(($register_insertion - $mean) / $root_step))}]
        puts [format "clock: register tree insertion %.1f ps with %d root delay buffers, aimed at %.1f" \
                  $mean [llength $root_delays] $register_insertion]
        if {$count <= 0} break
        set net $port_net
        if {[llength $root_delays] > 0} {
            set net [[[lindex $root_delays end] findITerm Y] getNet]
        }
        for {} {$count > 0} {incr count -1} {
            set name register_clock_delay_[llength $root_delays]
            set delay [odb::dbInst_create $block $delay_master $name]
            set output [odb::dbNet_create $block ${name}_net]
            $output setSigType CLOCK
            [$delay findITerm A] connect $net
            [$delay findITerm Y] connect $output
            $delay setLocation $root_x $root_y
            $delay setPlacementStatus PLACED
            lappend root_delays $delay
            set net $output
        }
        [$root_buffer findITerm A] connect $net
        global_connect
    }
}
set delays {}
set step 20.0
set last ""
for {set pass 0} {$pass < 5} {incr pass} {
    set net $port_net
    foreach delay $delays {
        [$delay findITerm A] connect $net
        set net [[$delay findITerm Y] getNet]
    }
    [$feed findITerm A] connect $net
    global_connect
    estimate_parasitics -placement

    set target [expr {[mean_clock_arrival clk slow] - $macro_lead}]
    set arrivals {}
    foreach pin $macro_pins {
        lappend arrivals [midway_arrival [get_pins [[$pin getInst] getName]/clk]]
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "clock: pass %d, %d delay buffers, macro clock pins arrive at %.0f to %.0f ps, mean %.1f, aimed at %.1f" \
              $pass [llength $delays] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean $target]
    if {$last ne "" && [llength $delays] != [lindex $last 1]} {
        set seen [expr {($mean - [lindex $last 0]) / ([llength $delays] - [lindex $last 1])}]
        if {$seen > 5.0} {
            set step $seen
        }
    }
    set last [list $mean [llength $delays]]
    set count [expr {int(round(($target - $mean) / $step))}]
    if {$count == 0} break
    if {$count < 0 && [llength $delays] == 0} {
        error [format "clock: the macro branch arrives %.0f ps late with no delay buffers" [expr {$mean - $target}]]
    }
    for {} {$count > 0} {incr count -1} {
        set name macro_clock_delay_[llength $delays]
        set delay [odb::dbInst_create $block $delay_master $name]
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        [$delay findITerm Y] connect $output
        $delay setLocation $root_x $root_y
        $delay setPlacementStatus PLACED
        lappend delays $delay
    }
    for {} {$count < 0 && [llength $delays] > 0} {incr count} {
        set delay [lindex $delays end]
        set output [[$delay findITerm Y] getNet]
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $output
        set delays [lrange $delays 0 end-1]
    }
}

# A chain that swings between two lengths ends the passes with buffers added
# after the last measurement and not yet wired in. They go again, which
# leaves the chain that was measured last.
while {[llength $delays] > 0 && [[[lindex $delays end] findITerm A] getNet] eq "NULL"} {
    set delay [lindex $delays end]
    set output [[$delay findITerm Y] getNet]
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $output
    set delays [lrange $delays 0 end-1]
}

# Register tree trim
# The macro branch's feed and chain load the clock port's net and move the
# registers' mean again, by several ps, and one delay buffer is a step of
# about 17 ps. The root chain then takes the length and buffer size, among a
# few, that bring the mean nearest the aim. The macro lead changes by the
# same amount.
proc set_root_chain {count master_name} {
    global block port_net root_buffer root_delays root_x root_y
    while {[llength $root_delays] > $count} {
        set delay [lindex $root_delays end]
        set output [[$delay findITerm Y] getNet]
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $output
        set root_delays [lrange $root_delays 0 end-1]
    }
    while {[llength $root_delays] < $count} {
        set name register_clock_delay_[llength $root_delays]
        set delay [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        [$delay findITerm Y] connect $output
        $delay setLocation $root_x $root_y
        $delay setPlacementStatus PLACED
        lappend root_delays $delay
    }
    set net $port_net
    foreach delay $root_delays {
        $delay swapMaster [[ord::get_db] findMaster $master_name]
        [$delay findITerm A] connect $net
        set net [[$delay findITerm Y] getNet]
    }
    [$root_buffer findITerm A] connect $net
    global_connect
    estimate_parasitics -placement
    mean_clock_arrival clk slow
}

if {[info exists register_insertion] && [llength $root_delays] > 0} {
    set chain_length [llength $root_delays]
    set best ""
    foreach count [list $chain_length [expr {$chain_length + 1}]] {
        foreach master_name {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L} {
            set mean [set_root_chain $count $master_name]
            puts [format "clock: %d %s at the root, registers at %.1f ps" $count $master_name $mean]
            set miss [expr {abs($mean - $register_insertion)}]
            if {$best eq "" || $miss < [lindex $best 0]} {
                set best [list $miss $count $master_name]
            }
        }
    }
    lassign $best miss count master_name
    set mean [set_root_chain $count $master_name]
    puts [format "clock: register tree trimmed to %.1f ps with %d %s at the root, aimed at %.1f" \
              $mean $count $master_name $register_insertion]
}
