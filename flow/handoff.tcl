set start_db final/drsd.odb
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
file mkdir $build/handoff

# ABSTRACT AND NETLIST
write_abstract_lef -bloat_occupied_layers $build/handoff/drsd.lef
write_verilog $build/handoff/drsd.v
file copy -force $build/final/drsd.gds $build/handoff/drsd.gds
file copy -force $build/final/drsd.spef $build/handoff/drsd.spef

# CONSTRAINTS
# The integrator's copy is the functional mode as timed here, with the clocks propagated.
write_sdc -no_timestamp $build/handoff/drsd.sdc
