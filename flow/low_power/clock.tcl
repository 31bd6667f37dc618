# Seam aligner release 2.0 clock trees: release 1.0's, with the macro branch
# ending at the macro clock gates

# Release 1.0's registers arrive at 349.5 ps at SS in sign-off, and the chip
# top is balanced to it. On the first 2.0 layout sign-off read the mean 0.4
# ps above the tree's placement estimate.
set register_insertion 349.0

# The macro branch keeps 1.0's aim. Its delay buffers come in steps of
# about 17 ps: four give 72 ps of lead at SS and 47 ps at FF once routed,
# five give 50 and 34 ps and cost 27 ps of setup on the macro read paths.

source [file dirname [info script]]/../seam_aligner/clock.tcl
