# Seam aligner release 3.0 floorplan: release 1.0's outline, power grid and
# macros, with the pins of the routed 1.0 block fixed, as in 2.0

source [file dirname [info script]]/../low_power/floorplan.tcl
