# Routing of metal revision 1's nets and branches on M2 to M5, with every other net held as a
# special net. The router then routes nothing else and moves no wire above M5.
set platform $::env(FLOW_HOME)/platforms/asap7
set eco $::env(FLOW_ECO_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach master {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$master.lef
}
read_def $eco/scratch.def

# GLOBAL ROUTE
set_routing_layers -signal M2-M5 -clock M2-M5
set_global_routing_layer_adjustment M2-M5 0.2
global_route -congestion_report_file $eco/congestion.rpt -verbose

# DETAILED ROUTE
detailed_route -output_drc $eco/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M5 -verbose 1
write_def $eco/routed.def
