include = [
    "signoff/seam_aligner.limits.toml",
    "signoff/seam_aligner.sources.toml",
    "signoff/seam_aligner.common.toml",
]
name = "seam_aligner_hold"
design = "build/seam_hold/src/design.json"

# Release 1.1: the patched sources that make hold-sources copies, the patched
# RTL synthesised again, and the layout of the ECO on the release 1.0 database
[files]
synth = "build/seam_hold/1_synth.v"
def = "build/seam_hold/10_final.def"
gds = "build/seam_hold/10_final.gds"
