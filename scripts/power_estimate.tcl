# SESSION
# The slow corner alone, in functional mode (SIGNOFF_MODE=func), on the database of the stage.
set start_db $::env(POWER_DB)
set out $::env(POWER_OUT)
source flow/setup.tcl
set_propagated_clock [all_clocks]

# PARASITICS
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
} else {
    estimate_parasitics -placement
}

# ACTIVITY
# Every pin on a net must take the workload's activity. A pin left to the tool's default would
# hide a name that the activity file and the database spell differently.
read_saif -scope $top $::env(POWER_SAIF)
with_output_to_variable annotation { report_activity_annotation -report_unannotated }
set file [open $out/annotation.txt w]
puts $file $annotation
close $file
if {![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated] || ![regexp -line {^saif\s+(\d+)} $annotation -> annotated]} {
    error "power_estimate: no annotation counts in $out/annotation.txt"
}
puts "power_estimate: $annotated pins from the activity file, $unannotated without"
if {$unannotated > 0 || $annotated == 0} {
    error "power_estimate: $unannotated pins have no activity of their own, see $out/annotation.txt"
}

# REPORTS
report_power -digits 4
report_power -format json -digits 6 > $out/groups.json
report_power -instances [get_cells *] -format json -digits 6 > $out/instances.json
set file [open $out/cells.tsv w]
puts $file "instance\tcell"
foreach inst [[ord::get_db_block] getInsts] {
    puts $file "[$inst getName]\t[[$inst getMaster] getName]"
}
close $file
