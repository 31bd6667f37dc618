# Global placement, macro clock gates and spare groups of release 3.0

source [file dirname [info script]]/../../lib/stage.tcl
source $flow_dir/eco/eco_spares.tcl
load_stage 2_floorplan

global_placement -timing_driven -routability_driven -density 0.6

# Macro clock gates
# Each gate goes into its macro's channel beside the macro's clock pin, so
# that its output wire stays a few um long. Legalisation later moves it by
# no more than a few sites.
set block [ord::get_db_block]
set gap [ord::microns_to_dbu 0.6]
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICGx8DC* [[$inst getMaster] getName]]} continue
    set macro_pin ""
    foreach term [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[[[$term getInst] getMaster] isBlock]} {
            set macro_pin $term
        }
    }
    if {$macro_pin eq ""} {
        error "place: the clock gate [plain_name $inst] drives no macro"
    }
    set macro [[$macro_pin getInst] getBBox]
    set pin [$macro_pin getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set width [[$inst getMaster] getWidth]
    if {$pin_x - [$macro xMin] < [$macro xMax] - $pin_x} {
        set x [expr {[$macro xMin] - $gap - $width}]
    } else {
        set x [expr {[$macro xMax] + $gap}]
    }
    $inst setLocation $x [expr {$pin_y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
    incr gates
}
puts "place: $gates macro clock gates beside their macros' clock pins"

# Spare sites are chosen among legal cell places, since global placement
# leaves some cells over the macros' edges.
detailed_placement

# Spare groups
# The spare cells of release 1.1, placed here so that their flops are sinks
# of the clock tree and links of the scan chains like any register. Groups
# within reach of the core registers or the sequencer hold two more AO22,
# since the register-map changes of 1.2 took every AO22 there.
set spare_radius 28.5
set sites [spare_sites $spare_radius 1 1]
set register_places {}
foreach inst [$block getInsts] {
    if {[regexp {^u_regs/|^u_engine/u_sequencer/} [plain_name $inst]]} {
        lappend register_places [inst_centre $inst]
    }
}
set base_gates $spare_gates
set clock_net [[$block findBTerm clk] getNet]
set scan_en [[$block findBTerm scan_en] getNet]
set spare_cells {}
set rich_groups 0
for {set group 0} {$group < [llength $sites]} {incr group} {
    lassign [lindex $sites $group] x y
    set spare_gates $base_gates
    foreach place $register_places {
        if {hypot([lindex $place 0] - $x, [lindex $place 1] - $y) <= $spare_radius} {
            lappend spare_gates ao22_1 AO22x1_ASAP7_75t_L ao22_2 AO22x1_ASAP7_75t_L
            incr rich_groups
            break
        }
    }
    lassign [make_spare_group $group $x $y] group_gates group_flops
    foreach flop $group_flops {
        [$flop findITerm CLK] connect $clock_net
        [$flop findITerm SI] connect [[$flop findITerm QN] getNet]
        [$flop findITerm SE] connect $scan_en
    }
    lappend spare_cells {*}$group_gates {*}$group_flops
}
set spare_gates $base_gates
join_fences $spare_cells
global_connect
detailed_placement
check_placement -verbose
puts "place: [llength $sites] spare groups of [llength $spare_cells] cells, $rich_groups of them with three AO22"

estimate_parasitics -placement
check_constraints $report_dir/3_place_setup.txt
check_macros

# Cells are not on their rows before legalisation, so the grid is checked
# for its own shapes and the pins for their nets.
check_supplies -floorplanning
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage 3_place
