# Seam aligner release 2.0 clock trees: release 1.0's, with the macro branch
# ending at the macro clock gates

# Release 1.0's registers arrive at 349.5 ps at SS in sign-off, 3.5 ps later
# than the placement estimate of its tree, and the chip top is balanced to it.
set register_insertion 346.0

# Routing takes the gated branch 22 ps further ahead of the registers than
# the placement estimate (72.3 ps of lead at SS on a 50 ps aim), against 12
# ps on 1.0, so the aim is 38 ps for about 60 routed.
set macro_lead 38.0

source [file dirname [info script]]/../seam_aligner/clock.tcl
