include = [
    "signoff/seam_aligner.limits.toml",
    "signoff/seam_aligner.sources.toml",
    "signoff/seam_aligner.common.toml",
]
name = "seam_aligner_gain"
design = "build/gain_hold/src/design.json"

# Release 1.2: the sources patched for 1.1 and then for 1.2, the 1.2 RTL
# synthesised again, and the layout of the metal-only ECO on the routed
# release 1.1 database
[files]
synth = "build/gain_hold/1_synth.v"
def = "build/gain_hold/10_final.def"
gds = "build/gain_hold/10_final.gds"

# A metal-only change against the routed release 1.1 database: the same cells
# in the same places, and nothing changed on M1 or from V5 up
[frozen]
start = "build/seam_hold/10_final.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M1", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = []
reason = "release 1.2 is built from the spare cells that release 1.1 placed and changes only V1 to V4 and M2 to M5, so the base layers, the clock tree, M1 and every layer from V5 up stay as they are, with no exception"

# Targets of the metal-only ECO
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.050

# Each committed hand-off view of 1.2 equals the one just built
[[rebuilt]]
committed = "handoff/1.2/seam_aligner.lef"
built = "build/gain_hold/views/seam_aligner.lef"

[[rebuilt]]
committed = "handoff/1.2/seam_aligner_*.lib"
built = "build/gain_hold/views/seam_aligner_*.lib"

[[rebuilt]]
committed = "handoff/1.2/seam_aligner_*.sdc"
built = "build/gain_hold/views/seam_aligner_*.sdc"

# Modes: the functional paths, scan shift, and the BIST paths through the
# test multiplexers, with the core clock at the constraints' default of 1.0 GHz
[[mode]]
name = "func"
sdc = ["constraints/seam_aligner.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/seam_aligner.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/seam_aligner.sdc"]
