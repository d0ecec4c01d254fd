set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set view_corner $::env(FLOW_CORNER)
file mkdir $build/handoff

# CONSTRAINTS WITHOUT PORT DRIVERS
# The model would otherwise carry the driver of the clock port into every arc, and the
# chip's own drivers would count twice.
set channel [open constraints/drsd.sdc]
set text [read $channel]
close $channel
regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
set sdc_file $build/handoff/drsd_views.sdc
set channel [open $sdc_file w]
puts -nonewline $channel $text
close $channel

# DESIGN, ONE CORNER, FUNCTIONAL MODE
# The views are for functional timing at the chip: scan_en and test_mode are held at 0, so that neither
# the scan paths nor the reset synchronizers' bypass give arcs.
set ::env(SIGNOFF_MODE) func
set start_db final/drsd.odb
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
read_spef $build/final/drsd.spef

# MODEL
write_timing_model -library_name drsd_$view_corner $build/handoff/drsd_$view_corner.lib
