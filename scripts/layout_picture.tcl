# Picture of a layout: LAYOUT_DEF in, LAYOUT_PNG out at LAYOUT_WIDTH pixels, LAYOUT_HIDE lists the layers left out
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
             fakeram_256x128.lef fakeram_256x64.lef} {
    read_lef $platform/lef/$lef
}
read_def $::env(LAYOUT_DEF)

set options {}
foreach layer $::env(LAYOUT_HIDE) {
    lappend options -display_option [list Layers/$layer false]
}
save_image -width $::env(LAYOUT_WIDTH) {*}$options $::env(LAYOUT_PNG)
