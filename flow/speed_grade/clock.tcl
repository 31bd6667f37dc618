# Seam aligner release 3.0 clock trees: release 1.0's, with the macro branch
# ending at the macro clock gates as in 2.0. The register insertion is not
# held to 1.0's: the chip top is timed again for the grade.

# Macro lead
# At 833 ps the macro read paths keep over 500 ps and the write paths over
# 100 ps with the BIST side timed, so the macros are clocked further ahead
# than in 2.0. That takes the hold delay cells off the macro inputs at FF.
# Routing adds about 17 ps, so 60 here lands near 77 at SS.
set macro_lead 60.0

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
