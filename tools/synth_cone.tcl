lassign $argv out_file cone_file masters_file
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 1

# LIBRARIES
# Slow corner, LVT: the spare cells' flavour.
set lib_dir $platform/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# SPARE MASTERS ONLY
# The list comes from the start database's spare groups, so that the cone maps onto the mix
# that the fix's tape-out carries.
set channel [open $masters_file]
set spare_masters [split [string trim [read $channel]] \n]
close $channel
if {![llength $spare_masters]} {
    error "synth_cone: $masters_file lists no spare master"
}
set library_cells [lmap cell [get_lib_cells */*] {get_name $cell}]
foreach master $spare_masters {
    if {$master ni $library_cells} { error "synth_cone: spare master $master is in no library read" }
}
set barred {}
foreach name $library_cells {
    if {$name ni $spare_masters} { lappend barred $name }
}
set_dont_use $barred
set_port_buffer -none
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONE
read_rtl -top m1_cone $cone_file
link_design m1_cone
synthesize
report_cell_usage
write_netlist $out_file
