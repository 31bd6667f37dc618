# Seam aligner release 3.0 clock trees: release 1.0's, with the macro branch
# ending at the macro clock gates as in 2.0. The register insertion is not
# held to 1.0's: the chip top is timed again for the grade.

# Macro lead
# At 833 ps the macro read paths keep over 500 ps and the write paths over
# 100 ps with the BIST side timed, so the macros are clocked further ahead
# than in 2.0. That takes the hold delay cells off the macro inputs at FF.
# Routing adds about 17 ps, so 60 here lands near 77 at SS.
set macro_lead 60.0

# Register tree in SLVT
# The port paths lose the early and late derates on the whole insertion, so
# the register tree is built of SLVT buffers, which are about a quarter
# faster at SS.
set register_root_buffer BUFx16f_ASAP7_75t_SL
set register_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}

# The macro branch must still lead the faster register tree, so it is built
# of SLVT buffers too.
set macro_feed_buffer BUFx12f_ASAP7_75t_SL
set macro_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

source [file dirname [info script]]/../seam_aligner/clock.tcl

# Receiver first stage in SLVT
# The port registers take the SLVT flop of the same size, whose setup time at
# SS and hold time at FF are both a few ps shorter. The port window has no
# other slack to give.
source [file dirname [info script]]/receiver.tcl
foreach inst [receiver_registers] {
    set master_name [[$inst getMaster] getName]
    if {[string match *_75t_L $master_name]} {
        $inst swapMaster [[ord::get_db] findMaster [string range $master_name 0 end-1]SL]
    }
}

# Receiver leaf
# The port registers move onto a leaf of their own, fed from the tree net
# whose arrival puts them nearest receiver_clock_offset before the mean at
# SS. Hold at FF then needs less delay on the pins, and each ps of it saves
# about two at SS. The port-skew limit is 30 ps, and routing moves them a
# few ps earlier still, so no net that puts them over 24 ps early is taken.
set receiver_clock_offset -20.0
set receiver_clock_earliest -24.0
set registers [receiver_registers]
set leaf [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] receiver_clock_leaf]
set leaf_net [odb::dbNet_create $block receiver_clock_leaf_net]
$leaf_net setSigType CLOCK
set sum_x 0
set sum_y 0
foreach inst $registers {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
}
$leaf setLocation [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]
$leaf setPlacementStatus PLACED

# Candidate nets: the input of the receiver's busiest leaf and up to four
# levels above it
set counts [dict create]
foreach inst $registers {
    dict incr counts [[[$inst findITerm CLK] getNet] getName]
}
set busiest [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
set candidates {}
set net [$block findNet $busiest]
while {$net ne "NULL" && [llength $candidates] < 5} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$driver getBTerm] ne "NULL"} break
    set driver_inst [$driver getInst]
    if {![string match BUF* [[$driver_inst getMaster] getName]]} break
    set net [[$driver_inst findITerm A] getNet]
    lappend candidates $net
}
foreach inst $registers {
    [$inst findITerm CLK] connect $leaf_net
}
[$leaf findITerm Y] connect $leaf_net

proc receiver_offset {registers corner} {
    set sum 0.0
    foreach inst $registers {
        set sum [expr {$sum + [midway_arrival_at [get_pins [plain_name $inst]/CLK] $corner]}]
    }
    expr {$sum / [llength $registers] - [mean_clock_arrival clk $corner]}
}

proc midway_arrival_at {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock: no arrival of clk at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

# Each candidate net may feed the leaf through up to three delay buffers,
# since one tree level moves the registers by about 30 ps and the aim needs
# finer steps. Of the feeds that land between receiver_clock_earliest and 4 ps
# after the aim, the one with the fewest buffers is taken, since each
# buffer's delay is derated on the port paths as well.
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
set delays {}
set input_net ""
for {set index 0} {$index < 3} {incr index} {
    set delay [odb::dbInst_create $block $delay_master receiver_clock_delay_$index]
    $delay setLocation [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]
    $delay setPlacementStatus PLACED
    lappend delays $delay
}

# $count delay buffers from net to the leaf, the unused ones left unconnected
proc feed_receiver_leaf {net count} {
    global delays leaf block
    foreach delay $delays {
        foreach term {A Y} {
            [$delay findITerm $term] disconnect
        }
    }
    foreach net_name {receiver_clock_delay_net_0 receiver_clock_delay_net_1 receiver_clock_delay_net_2} {
        set old [$block findNet $net_name]
        if {$old ne "NULL"} {
            odb::dbNet_destroy $old
        }
    }
    set source $net
    for {set index 0} {$index < $count} {incr index} {
        set delay [lindex $delays $index]
        set output [odb::dbNet_create $block receiver_clock_delay_net_$index]
        $output setSigType CLOCK
        [$delay findITerm A] connect $source
        [$delay findITerm Y] connect $output
        set source $output
    }
    [$leaf findITerm A] connect $source
    global_connect
}

set best ""
foreach net $candidates {
    for {set count 0} {$count <= 3} {incr count} {
        feed_receiver_leaf $net $count
        estimate_parasitics -placement
        set offset [receiver_offset $registers slow]
        puts [format "clock: receiver leaf on %s through %d delay buffers, port registers %.1f ps from the mean at SS, %.1f at FF" \
                  [$net getName] $count $offset [receiver_offset $registers fast]]
        if {$offset > $receiver_clock_offset + 15.0} break
        if {$offset < $receiver_clock_earliest || $offset > $receiver_clock_offset + 4.0} continue
        if {$best eq "" || $count < [lindex $best 2]
                || ($count == [lindex $best 2] && abs($offset - $receiver_clock_offset) < abs([lindex $best 0] - $receiver_clock_offset))} {
            set best [list $offset $net $count]
        }
    }
}
if {$best eq ""} {
    error "clock: no tree net puts the port registers within [expr {-$receiver_clock_earliest}] ps of the mean"
}
lassign $best offset net count
feed_receiver_leaf $net $count
foreach delay [lrange $delays $count end] {
    odb::dbInst_destroy $delay
}
puts [format "clock: receiver leaf on %s through %d delay buffers, %.1f ps from the mean at SS" [$net getName] $count $offset]
estimate_parasitics -placement
