set start_db floorplan/floorplan.odb
source flow/setup.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
file mkdir $build/place
set block [ord::get_db_block]

# CHECKS BEFORE PLACEMENT
# Every port has its delay, every endpoint is timed, every clock pin clocked and no loop
# is left uncut.
with_output_to_variable setup_report { check_setup -verbose }
if {[string trim $setup_report] ne ""} {
    puts $setup_report
    error "place: check_setup is not clean"
}

# Macros are fixed, inside the core, on the manufacturing grid and apart from each other.
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        error "place: macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "place: macro [$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "place: macro [$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
        set near [$other getBBox]
        if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            error "place: macros [$inst getName] and [$other getName] overlap"
        }
    }
    lappend macros $inst
}

# Every supply pin is on its net, and each net's grid is in one piece.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            error "place: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.6 -random_seed 1

# SCAN CHAINS
# Chains are stitched by location once the first placement gives the flip-flops their places.
source flow/scan_stitch.tcl

# SPARE CELLS
source flow/spares.tcl

estimate_parasitics -placement
puts "place: global placement"
report_worst_slack -max -digits 1
report_tns -digits 1
write_db $build/place/global.odb
write_def $build/place/global.def

# PORT BUFFERS
# Each port that switches gets a buffer of its own next to its pin, so that the chip sees
# one known cell at every pin whatever repair does to the logic behind it.
buffer_ports
# Repair may not hang other loads on a port's own net: in one trial it moved a reset
# synchronizer's input onto presetn beside its buffer, which the sign-off's port rule fails.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk pclk}} continue
    [$bterm getNet] setDoNotTouch 1
}

# REPAIR
repair_design
estimate_parasitics -placement
write_db $build/place/repaired.odb
write_def $build/place/repaired.def

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set logic_cells 0
set logic_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr logic_cells
    set logic_area [expr {$logic_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts "place: $logic_cells standard cells without taps, [format %.1f $logic_area] um2"
puts "place: detailed placement"
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -digits 1

# WORST ENDPOINTS
# The 20 worst setup endpoints, one path each, with the module that holds the endpoint.
set worst [open $build/place/worst_paths.txt w]
puts $worst [format "%-10s %-18s %-62s %s" slack_ps module endpoint startpoint]
set rows {}
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set module [lindex [split $endpoint .] 0]
    if {$module eq $endpoint} { set module drsd }
    lappend rows [list [get_property $path slack] $module $endpoint [get_full_name [get_property $path startpoint]]]
}
foreach row [lrange [lsort -real -index 0 $rows] 0 19] {
    puts $worst [format "%-10.1f %-18s %-62s %s" {*}$row]
}
close $worst

write_db $build/place/placed.odb
write_def $build/place/placed.def
write_verilog $build/place/placed.v
