# Synthesis of seam_aligner with gatesyn: gatesyn tools/synth.tcl OUT_DIR RTL_FILES..

set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count $::env(FLOW_THREADS)

# Libraries, LVT first
# The first file read sets the units (ps, fF), and the macros come last.
set families {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach vt {LVT SLVT} {
    foreach {family version} $families {
        read_liberty [lindex [glob $libs/asap7sc7p5t_${family}_${vt}_SS_nldm_${version}.lib*] 0]
    }
}
read_liberty $libs/fakeram_256x128.lib
read_liberty $libs/fakeram_256x64.lib

# Cells kept out
# Only DFFHQN has a scan twin (SDFH), so every other flip-flop is barred and
# the layout swaps DFFHQN for SDFH after the floorplan. Scan flops, latches and
# clock gates are placed by hand or by the layout, and the platform's thin
# xp/x1p sizes stay out as in its own flow.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# Netlist rules
# Registers keep their names, polarity and count, because the equivalence and
# sign-off checks pair them with the RTL's, and scan stitching needs every one.
set_flatten_separator /
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top seam_aligner {*}$rtl_files
read_sdc -read_dir /opt/signoff constraints/seam_aligner.sdc

# An always-enabled clock gate would otherwise be dropped.
set_dont_touch [get_cells -hierarchical */u_icg]

synthesize -stages $out_dir/1_synth_stages

report_results > $out_dir/reports/1_synth.txt
report_cell_usage > $out_dir/reports/1_synth_cells.txt
report_estimate > $out_dir/reports/1_synth_estimate.txt
write_netlist $out_dir/1_synth.v
