set platform $::env(FLOW_HOME)/platforms/asap7
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach master {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$master.lef
}
read_def $build/final/drsd.def

# PICTURE
# Macros, the keep-out and the M2 and M3 wires. The upper layers and the supply mesh would
# cover everything below them, and cost the picture its small size.
set hidden {}
foreach layer {M4 M5 M6 M7 M8 M9 V3 V4 V5 V6 V7 V8} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 600 {*}$hidden -display_option {Nets/Power false} -display_option {Nets/Ground false} runs/layout.png
