# Timing of metal revision 1 in one mode, with the layout's own extraction.
set ::SIGNOFF_MODE $::env(FLOW_ECO_MODE)
set start_db final/drsd.odb
set fast_corner 1
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
if {$::SIGNOFF_MODE eq "func"} {
    write_spef $build/final/drsd.spef
    write_sdc -no_timestamp $build/final/drsd.sdc
}
puts "m1_timing: $::SIGNOFF_MODE mode"
foreach corner {slow fast} {
    report_checks -path_delay min -scenes $corner -format end -group_path_count 3 -digits 1
    report_checks -path_delay max -scenes $corner -format end -group_path_count 3 -digits 1
}
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
