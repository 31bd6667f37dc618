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

# The ECO against the routed release 1.0 database
[frozen]
start = "build/seam_aligner/10_final.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
except = [
    # 1.0 gates whose only loads the patch rewired, swept as dead
    # begin removed cells, written by scripts/eco_frozen_except.py from the patch report
    "_065020_",
    "_065021_",
    "_073067_",
    "_077741_",
    "_077742_",
    "_077743_",
    "_077744_",
    "_077745_",
    "_078133_",
    "_078141_",
    "_079161_",
    "_079162_",
    "_084087_",
    "_087769_",
    "_087770_",
    "_087771_",
    "_087772_",
    "_087773_",
    "_087774_",
    "_087775_",
    "_087776_",
    "_088264_",
    "_088318_",
    "_088319_",
    "_088914_",
    "_088915_",
    "_088922_",
    "_088923_",
    "_088924_",
    "_088925_",
    "_088926_",
    "_088927_",
    "_088928_",
    "_088929_",
    "_088959_",
    "_088960_",
    "_088961_",
    "_088962_",
    "_092738_",
    "_093230_",
    "_093231_",
    "_093232_",
    "_093233_",
    "_093234_",
    "_096887_",
    "_096894_",
    "_096895_",
    "_096896_",
    "_096915_",
    "_096926_",
    "_096927_",
    "_096955_",
    "_096956_",
    "_096962_",
    "_096963_",
    "_096964_",
    "_096965_",
    "_096989_",
    "_096990_",
    "_097009_",
    "_101305_",
    "_101306_",
    "_101313_",
    "_101314_",
    "_101315_",
    "_101316_",
    "_101484_",
    "_101490_",
    "_102071_",
    "_102612_",
    "_102613_",
    "_102614_",
    "_102615_",
    "_102616_",
    "_102617_",
    "_102618_",
    "_102619_",
    "_102621_",
    "_102622_",
    "_102623_",
    "_102624_",
    "_102625_",
    "_102626_",
    "_102627_",
    "_102628_",
    "_102629_",
    "_102630_",
    "_102631_",
    "_102632_",
    "_102633_",
    "_102634_",
    "_102636_",
    "_102637_",
    "_102638_",
    "_102639_",
    "_102662_",
    "_104197_",
    "_104203_",
    "_104204_",
    "_104205_",
    "_104206_",
    "_104207_",
    "_104208_",
    "_104209_",
    "_104211_",
    "_104212_",
    "_104213_",
    "_104214_",
    "_104215_",
    "_104216_",
    "_104217_",
    "_104218_",
    "_104219_",
    "_104220_",
    "_104221_",
    "_104222_",
    "_104223_",
    "_104224_",
    "_104225_",
    "_104226_",
    "_104227_",
    "_104228_",
    "_104229_",
    "_104230_",
    "_104231_",
    "_104232_",
    "_104234_",
    "_104235_",
    "_104236_",
    "_104237_",
    "_104238_",
    "_104239_",
    "_104240_",
    "_104241_",
    "_104242_",
    "_104243_",
    "_104244_",
    "_104245_",
    "_104246_",
    "_104265_",
    "_104267_",
    "_104268_",
    "_104269_",
    "_104270_",
    "_104591_",
    "_104592_",
    "_104593_",
    "_104594_",
    "_104595_",
    "_104596_",
    "_104597_",
    "_104598_",
    "_104599_",
    "_104600_",
    "_104601_",
    "_104603_",
    "_104604_",
    "_104605_",
    "_104606_",
    "_104607_",
    "_104610_",
    "_104667_",
    "_104671_",
    "_104791_",
    "_104792_",
    "_104793_",
    "_104794_",
    "_104795_",
    "_104796_",
    "_104797_",
    "_104798_",
    "_104799_",
    "_104800_",
    "_104801_",
    "_104802_",
    "_104804_",
    "_104805_",
    "_104806_",
    "_104807_",
    "_104815_",
    "_104816_",
    "_104817_",
    "_104818_",
    "_104819_",
    "_104820_",
    "_104821_",
    "_104822_",
    "_104823_",
    "_104892_",
    "_104893_",
    "_104894_",
    "_104895_",
    "_104896_",
    "_104897_",
    "_104899_",
    "_104900_",
    "_104901_",
    "_104903_",
    "_104904_",
    "_104905_",
    "_104945_",
    "rebuffer2841",
    "rebuffer2842",
    "rebuffer2843",
    "rebuffer2934",
    "rebuffer2935",
    "rebuffer4545",
    # end removed cells
    # New registers and clock gate of SEAM_HOLD and the sampled hold bit
    "u_regs/seam_hold_q*",
    "u_regs/u_seam_hold_gate*",
    "u_engine/u_sequencer/line_held*",
    # Spare-cell groups for the next metal-only change, flops on the tree
    "spare_*",
]
reason = "the patch removes the 1.0 gates that only drove the logic it replaces; the seam hold registers, their clock gate and the sampled hold bit are new flops on the register tree; the spare groups are new cells whose flops hang on the tree and the scan chains"

# Targets of the ECO. Release 1.0 has 64,561 placed cells and 70,971 nets,
# so 2% is 1,291 cells and 1,419 nets.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1291

[[goal]]
figure = "nets_rerouted"
max = 1419

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.050

# Each committed hand-off view of 1.1 equals the one just built
[[rebuilt]]
committed = "handoff/1.1/seam_aligner.lef"
built = "build/seam_hold/views/seam_aligner.lef"

[[rebuilt]]
committed = "handoff/1.1/seam_aligner_*.lib"
built = "build/seam_hold/views/seam_aligner_*.lib"

[[rebuilt]]
committed = "handoff/1.1/seam_aligner_*.sdc"
built = "build/seam_hold/views/seam_aligner_*.sdc"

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
