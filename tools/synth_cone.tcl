lassign $argv out_file cone_file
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
set spare_masters {DFFHQNx1_ASAP7_75t_L XOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_L NAND2x1_ASAP7_75t_L
    NOR2x1_ASAP7_75t_L INVx1_ASAP7_75t_L AOI22x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L
    OAI21x1_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set barred {}
foreach cell [get_lib_cells */*] {
    set name [get_name $cell]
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
