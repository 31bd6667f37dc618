# Database of the spliced 1.2 DEF, which the final stage of the flow loads

source [file dirname [info script]]/../lib/stage.tcl
set ::clock_tree_built 1

set platform $::env(FLOW_HOME)/platforms/asap7
foreach lef {asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x128 fakeram_256x64} {
    read_lef $platform/lef/$lef.lef
}
read_def $::env(GAIN_ROUTE_DEF)
load_stage ""

report_design_area
save_stage 9_fill
