# Seam aligner: libraries, corners, parasitics and layers

set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM

# Technology and cell views, unless a database already holds them
if {[[ord::get_db] getTech] eq "NULL"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    read_lef $platform/lef/fakeram_256x128.lef
    read_lef $platform/lef/fakeram_256x64.lef
}

# Corners
# Slow is SS at 0.63 V and 100 C, fast is FF. The macros have a typical view
# only, which every corner reads, and the SDC derates it by 10%.
# FLOW_CORNER (slow, typical or fast) loads that corner alone. A timing view
# must be written in such a session, because with several corners loaded the
# fast view takes the slow clock-to-output times.
set corner_processes {slow SS typical TT fast FF}
set corners {slow fast}
if {[info exists ::env(FLOW_CORNER)]} {
    set corners $::env(FLOW_CORNER)
    if {[llength $corners] != 1 || ![dict exists $corner_processes $corners]} {
        error "setup: FLOW_CORNER is '$corners', not one of slow, typical and fast"
    }
}
define_corners {*}$corners
set families {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach corner $corners {
    set process [dict get $corner_processes $corner]
    foreach vt {LVT SLVT} {
        foreach {family version} $families {
            read_liberty -corner $corner [lindex [glob $libs/asap7sc7p5t_${family}_${vt}_${process}_nldm_${version}.lib*] 0]
        }
    }
    read_liberty -corner $corner $libs/fakeram_256x128.lib
    read_liberty -corner $corner $libs/fakeram_256x64.lib
}

# Netlist, unless a stage's database was read
if {[ord::get_db_block] eq "NULL"} {
    read_verilog $::env(NETLIST)
    link_design seam_aligner
}

# Cells for the layout
# LVT is the default and SLVT is allowed where a path needs it. The delay
# cells (HB*) are barred with the platform's xp sizes here, and the hold
# repair after the clock tree frees them.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* ICG* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

set tap_cell TAPCELL_ASAP7_75t_L
set site asap7sc7p5t

# Parasitics
# Clock nets are estimated on M5, where the tree's trunk runs, not with the
# platform's mixed clock value. M8 and M9 carry only the mesh and need a
# resistance for the power grid analysis.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Routing layers, once the floorplan has tracks
# Signals stay on M2 to M7, and M8 and M9 belong to the power mesh. M1 carries
# the rails and the cells' own pins.
if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
    set_routing_layers -signal M2-M7 -clock M4-M7
}
