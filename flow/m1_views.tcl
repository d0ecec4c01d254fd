# Database, netlist and design-rule check of metal revision 1's spliced DEF.
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach master {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$master.lef
}
read_def $build/final/drsd.def
write_db $build/final/drsd.odb
write_verilog $build/final/drsd.v

# DESIGN RULES AROUND THE CHANGE
# The router's own check over the area of the spare groups and the APB registers, where
# every changed wire lies.
drt::check_drc -output_file $build/eco/drc_final.rpt -box {100000 0 237600 157680}
