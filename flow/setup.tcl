# PATHS
set platform $::env(FLOW_HOME)/platforms/asap7
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set netlist [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "$build/synth/drsd.v"}]
if {![info exists sdc_file]} { set sdc_file constraints/drsd.sdc }
set top drsd
set macro_masters {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64}

# TECHNOLOGY AND CELLS
# A stage after the floorplan sets start_db (below the build folder) and goes on from the
# database of the stage before.
if {[info exists start_db]} {
    read_db $build/$start_db
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    foreach master $macro_masters {
        read_lef $platform/lef/$master.lef
    }
}

# LIBERTY
# Slow corner only until the clock tree, LVT and SLVT as in synthesis. A stage that sets
# fast_corner reads the fast corner too, for hold. A timing view is written in a session of
# its own corner (FLOW_CORNER), since a second corner in the session leaks into the first
# one's clock-to-output times. The macros have a typical view only, which both corners share.
set lib_dir $platform/lib/NLDM
if {[info exists ::env(FLOW_CORNER)]} {
    set corner_codes [dict get {slow {{} SS} fast {{} FF}} $::env(FLOW_CORNER)]
} elseif {[info exists fast_corner]} {
    define_corners slow fast
    set corner_codes {slow SS fast FF}
} else {
    set corner_codes {{} SS}
}
foreach {corner code} $corner_codes {
    set corner_option [expr {$corner eq "" ? {} : [list -corner $corner]}]
    foreach vt {L SL} {
        read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_AO_${vt}VT_${code}_nldm_211120.lib.gz
        read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${code}_nldm_220122.lib.gz
        read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_OA_${vt}VT_${code}_nldm_211120.lib.gz
        read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${code}_nldm_211120.lib.gz
    }
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SEQ_LVT_${code}_nldm_220123.lib
    foreach master $macro_masters {
        read_liberty {*}$corner_option $lib_dir/$master.lib
    }
}

# NETLIST
if {![info exists start_db]} {
    read_verilog $netlist
    link_design $top
}

# CONSTRAINTS
# Every warning of the constraints, such as a name that matches nothing, stops the stage.
with_output_to_variable sdc_messages { read_sdc $sdc_file }
if {[regexp -nocase {warning|error} $sdc_messages]} {
    puts $sdc_messages
    error "setup: $sdc_file does not read cleanly"
}

# CELL CHOICE
# Registers stay scan-ready (DFFHQN, swapped for SDFH after the floorplan) and clock gates
# stay as instantiated. Fractional drives are barred as in the kit's own flow.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* ICG*}

# WIRES
source $platform/setRC.tcl
# The platform gives M8 and M9 no resistance, which stops the grid analysis (PSM-0021).
# These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
