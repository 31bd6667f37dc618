# Seam aligner release 3.0 clock trees: release 1.0's, with the macro branch
# ending at the macro clock gates as in 2.0. The register insertion is not
# held to 1.0's: the chip top is timed again for the grade.

source [file dirname [info script]]/../seam_aligner/clock.tcl
