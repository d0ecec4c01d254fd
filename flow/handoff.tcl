set start_db final/drsd.odb
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
file mkdir $build/handoff
set handoff_mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]

# CONSTRAINTS OF THIS MODE
# One session a mode, since the SDC reads its mode once. The clocks are written propagated,
# as they are timed here.
write_sdc -no_timestamp $build/handoff/drsd_$handoff_mode.sdc

# ABSTRACT, NETLIST, PARASITICS, LAYOUT AND DATABASE
if {$handoff_mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $build/handoff/drsd.lef
    write_verilog $build/handoff/drsd.v
    write_def $build/handoff/drsd.def
    write_db $build/handoff/drsd.odb
    file copy -force $build/final/drsd.gds $build/handoff/drsd.gds
    file copy -force $build/final/drsd.spef $build/handoff/drsd.spef
}
