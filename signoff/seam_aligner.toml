include = [
    "signoff/seam_aligner.limits.toml",
    "signoff/seam_aligner.sources.toml",
    "signoff/seam_aligner.common.toml",
]
design = "design.json"

# The build folder under build/, so that another layout can be judged with -D build=NAME
[vars]
build = "seam_aligner"

[files]
synth = "build/$build/1_synth.v"
def = "build/$build/10_final.def"
gds = "build/$build/10_final.gds"

# Each committed hand-off view in handoff/ equals the one that make views has just built
[[rebuilt]]
committed = "handoff/seam_aligner.lef"
built = "build/$build/views/seam_aligner.lef"

[[rebuilt]]
committed = "handoff/seam_aligner_*.lib"
built = "build/$build/views/seam_aligner_*.lib"

[[rebuilt]]
committed = "handoff/seam_aligner_*.sdc"
built = "build/$build/views/seam_aligner_*.sdc"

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
