# Seam aligner release 2.0: libraries, corners and layers of release 1.0

source [file dirname [info script]]/../seam_aligner/setup.tcl

# Each mode's constraints are read alone, as sign-off reads them.
set ::fresh_constraints 1
