# Seam aligner release 2.0 clock trees: release 1.0's, with the macro branch
# ending at the macro clock gates

source [file dirname [info script]]/../seam_aligner/clock.tcl
