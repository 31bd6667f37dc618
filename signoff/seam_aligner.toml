include = "signoff/seam_aligner.limits.toml"
design = "design.json"

[files]
synth = "build/seam_aligner/1_synth.v"
def = "build/seam_aligner/10_final.def"
gds = "build/seam_aligner/10_final.gds"

# Modes: the functional paths, scan shift, and the BIST paths through the test multiplexers
[[mode]]
name = "func"
sdc = ["constraints/seam_aligner.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/seam_aligner.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/seam_aligner.sdc"]

# The kit's macro models OR a write into the old word, so the project's own models stand in
[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.v"]

# Scan chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan"

# Lock-up latches where a scan chain passes from clk to pclk flops
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a scan chain that passes between clk and pclk registers needs a lock-up latch, transparent while its clock is low"
