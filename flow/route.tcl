set start_db cts/cts.odb
set fast_corner 1
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
file mkdir $build/route $build/final
set block [ord::get_db_block]

# LAYERS
# Signals and clocks on M2 to M7 (M1 only inside cells). A fifth of each layer's tracks
# is held back for the router's access to pins and vias.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.2
# M6 is the one layer that crosses the macros east to west between their supply stacks,
# whose pads the global router already counts, so it keeps more of its tracks.
set_global_routing_layer_adjustment M6 0.1

# GLOBAL ROUTE
# The router writes a congestion report only where there is congestion.
file delete -force $build/route/congestion.rpt $build/route/congestion_repair.rpt
global_route -congestion_report_file $build/route/congestion.rpt -verbose
estimate_parasitics -global_routing
puts "route: global route"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR ON GLOBAL ROUTES
set hold_margin 8
unset_dont_use {HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
global_route -start_incremental
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin $hold_margin
# The delay cells that hold repair puts before the register files can pass the slew limit
# at SS. The slew is repaired, and the hold that this costs is taken back with buffers.
repair_design
set_dont_use {HB*xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/route/congestion_repair.rpt
estimate_parasitics -global_routing
puts "route: after repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# DETAILED ROUTE
detailed_route -output_drc $build/route/drc.rpt -verbose 0
write_db $build/route/routed.odb

# FILL
# Plain fillers of both flavours only: decap cells placed after routing can break
# spacing to the wires.
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose

# The database is written before extraction, which drops the router's patches. The ECO stage
# takes it from here and writes the final views.
write_db $build/route/filled.odb

# REPORTS
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
puts "route: extracted"
foreach corner {slow fast} {
    puts "route: corner $corner"
    report_checks -path_delay min_max -scenes $corner -format end -group_path_count 1 -digits 1
}
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_clock_skew -digits 1
report_checks -path_delay max -digits 1
