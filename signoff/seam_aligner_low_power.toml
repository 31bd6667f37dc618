include = [
    "signoff/seam_aligner.limits.toml",
    "signoff/seam_aligner.sources.toml",
    "signoff/seam_aligner.common.toml",
]
name = "seam_aligner_low_power"
design = "build/low_power/src/design.json"

# The layout folder under build/: the release layout after the hold ECO, or
# with -D layout=low_power the routed block that the ECO starts from
[vars]
layout = "low_power/final"

# Release 2.0: the 1.2 sources with the macro clock gates that make
# low-power-sources applies, their synthesis, and a new layout of it
[files]
synth = "build/low_power/1_synth.v"
def = "build/$layout/10_final.def"
gds = "build/$layout/10_final.gds"

# The macro clock gates drive 25 fF clock pins a few um away, so their slew
# is held to what the stronger gate gives, well inside the kit's bar.
[limits]
clock_slew_ps = 35

# The drop-in contract with the chip top
[frozen]
start = "build/seam_aligner/10_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 2.0 is a new layout, with new cells, wiring and masks, that the chip top takes in place of release 1.0, so its outline, pin shapes and places and bus pin order must stay those of 1.0"

# Targets of the power respin
[[goal]]
figure = "power_mw"
max = 95

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.050

# The register tree's insertion at SS within 5 ps of release 1.0's 349.5 ps
# (sign-off's clocks check on the 1.0 layout), to which a top balanced to
# the 1.0 views is tuned
[[goal]]
figure = "clock_latency_ns"
min = 0.3445
max = 0.3545

[[goal]]
figure = "bench_line_cycles"
max = 7606

[[goal]]
figure = "bench_bist_cycles"
max = 2618

# Each committed hand-off view of 2.0 equals the one just built
[[rebuilt]]
committed = "handoff/2.0/seam_aligner.lef"
built = "build/low_power/final/views/seam_aligner.lef"

[[rebuilt]]
committed = "handoff/2.0/seam_aligner_*.lib"
built = "build/low_power/final/views/seam_aligner_*.lib"

[[rebuilt]]
committed = "handoff/2.0/seam_aligner_*.sdc"
built = "build/low_power/final/views/seam_aligner_*.sdc"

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
