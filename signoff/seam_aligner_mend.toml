include = [
    "signoff/seam_aligner_speed_grade.limits.toml",
    "signoff/seam_aligner.sources.toml",
    "signoff/seam_aligner.common.toml",
]
name = "seam_aligner_mend"
design = "build/$src/design.json"

# The sources folder under build/, and the layout folder: the release layout
# after the hold ECO, or with -D layout=mend the routed block that the ECO
# starts from
[vars]
src = "mend/src"
layout = "mend/final"

# Release 3.1: the 3.0 sources with the patches of mend/ that make
# mend-sources applies, their synthesis at 833 ps, and a new layout of it
[files]
synth = "build/mend/1_synth.v"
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
reason = "release 3.1 is a new layout of the speed grade that the chip top takes in place of release 1.0 or 3.0, so its outline, pin shapes and places and bus pin order must stay those of 1.0"

# Targets of the speed grade, which are those of release 2.0 at 833 ps and
# the grade's own
# Power on the workload at TT (estimate): 2.0's 83.5 mW scaled to 1.2 GHz is
# about 100 mW, and the rest is for the new registers and sizing.
[[goal]]
figure = "power_mw"
max = 110

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.050

# The register tree's insertion at SS within 5 ps of release 1.0's 349.5 ps,
# to which a top balanced to the 1.0 views is tuned
[[goal]]
figure = "clock_latency_ns"
min = 0.3445
max = 0.3545

# A line within 95% of the 8,571 cycles of a 140 kHz line at 1.2 GHz
[[goal]]
figure = "bench_line_cycles"
max = 8143

# BIST within the count that the specification derives for 833 ps: 2,601
# clk cycles and a pclk handshake of 15 to 25 ns
[[goal]]
figure = "bench_bist_cycles"
max = 2631

# Each committed hand-off view of 3.1 equals the one just built
[[rebuilt]]
committed = "handoff/3.1/seam_aligner.lef"
built = "build/mend/final/views/seam_aligner.lef"

[[rebuilt]]
committed = "handoff/3.1/seam_aligner_*.lib"
built = "build/mend/final/views/seam_aligner_*.lib"

[[rebuilt]]
committed = "handoff/3.1/seam_aligner_*.sdc"
built = "build/mend/final/views/seam_aligner_*.sdc"

# Modes: the functional paths, scan shift, and the BIST paths through the
# test multiplexers, with the core clock at 833 ps
[[mode]]
name = "func"
sdc = ["constraints/seam_aligner.sdc"]
vars = { CLK_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/seam_aligner.sdc"]
vars = { CLK_PERIOD_PS = "833" }

[[mode]]
name = "bist"
sdc = ["constraints/seam_aligner.sdc"]
vars = { CLK_PERIOD_PS = "833" }
