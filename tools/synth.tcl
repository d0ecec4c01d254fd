lassign $argv out_dir file_list sdc_file
set top drsd
set platform $::env(FLOW_HOME)/platforms/asap7
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
set_thread_count $threads

# LIBRARIES
# Slow corner, LVT first (it sets the units and gives the flip-flops), then SLVT logic.
# The SLVT sequential library is left out so that every register and clock gate stays LVT.
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    if {$vt eq "LVT"} {
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    }
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
}

# Flip-flops without a scan twin are barred, so that every register maps to DFFHQN,
# which the scan step swaps for SDFH. Scan cells and latches are the layout's to place.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* SDF* DHL* DLL* ICGx*DC_*}

# REGISTERS
# Registers keep their names and polarity, and constant or equal ones stay, so that the
# layout's netlist can be proved register by register against the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set files {}
set channel [open $file_list]
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line ne ""} { lappend files $line }
}
close $channel
read_rtl -top $top $files
link_design $top
read_sdc -read_dir /opt/signoff $sdc_file

# CLOCK GATING
# Enables shared by four or more register bits become clock gates, at most 24 bits behind
# one gate so that a gate drives its registers without a tree of its own.
set_clock_gating -cells ICGx2_ASAP7_75t_L -min_bits 4 -max_bits 24

# SYNTHESIS
synthesize -stages $out_dir/stages
report_results
report_cell_usage
write_netlist $out_dir/$top.v
write_reference -findings $out_dir/reference.findings $out_dir/reference.v
