# Seam aligner release 3.0 (1.2 GHz speed grade): libraries, corners and
# layers of release 1.0, each mode's constraints read alone as in 2.0

source [file dirname [info script]]/../low_power/setup.tcl
