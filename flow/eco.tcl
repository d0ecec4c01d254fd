# One session a mode, since the constraints read their mode once: shift first from the routed
# and filled database, then func, which writes the final views.
set eco_mode $::env(FLOW_ECO_MODE)
set ::SIGNOFF_MODE $eco_mode
set start_db [expr {$eco_mode eq "shift" ? "route/filled.odb" : "eco/shift.odb"}]
set fast_corner 1
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
file mkdir $build/eco $build/final
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# TIMING OF THE ROUTED LAYOUT
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
puts "eco: $eco_mode mode before"
foreach corner {slow fast} {
    report_checks -path_delay min -scenes $corner -format end -group_path_count 1 -digits 1
}
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

# HOLD REPAIR
# The flow times the functional clocks only, with scan_en and test_mode free, so shift mode
# meets sign-off's hold for the first time here, and sign-off's extraction reads a few ps
# less hold than the flow's on some paths. Each endpoint below the margin at either corner
# gets a delay cell beside it, one a round, with the extracted wires of the rest; the new
# nets have no wire yet, which only hides delay. Repair that re-estimates every wire would
# fill the block with buffers for paths that meet.
# On release 1.2's endpoints with hold cells, sign-off read at most 5 ps less hold at FF than
# this extraction (R18), and 3 ps are asked, so the margin is 8 ps. Macro inputs keep a wider
# one: sign-off derates the macros' typical-only views.
set hold_margin 8.0
set macro_margin 10.0
set delay_cell HB4xp67_ASAP7_75t_L
set pins_of {}
foreach net [$block getNets] {
    dict set pins_of [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}
remove_fillers
set inserted 0
for {set round 1} {$round <= 4} {incr round} {
    set endpoints {}
    foreach corner {slow fast} {
        foreach path_end [find_timing_paths -path_delay min -scenes $corner -slack_max $macro_margin \
                -group_path_count 1000 -endpoint_path_count 1] {
            set pin [get_property $path_end endpoint]
            set slack [get_property $path_end slack]
            set macro [expr {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters}]
            if {$slack < ($macro ? $macro_margin : $hold_margin)} { lappend endpoints [get_full_name $pin] }
        }
    }
    set endpoints [lsort -unique $endpoints]
    puts "eco: round $round, [llength $endpoints] endpoints below the margins: [lrange $endpoints 0 4]"
    if {![llength $endpoints]} break
    # Once a macro input is below its margin, every macro input of its net gets a delay cell. A
    # history bank's write data reaches its carrier's four banks on one net, and a cell ahead of
    # one bank alone changed that net's wire to the others: in one trial the fourth bank ended
    # at 3.3 ps once routed.
    set repairs {}
    foreach name $endpoints {
        set pin [get_pins $name]
        if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
            foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
                if {[get_property [get_cells -of_objects $load] ref_name] in $macro_masters} {
                    dict set repairs [get_full_name $load] [list $load]
                }
            }
        } else {
            dict set repairs [get_full_name $pin] [list $pin]
        }
    }
    dict for {key pins} $repairs {
        set x 0.0
        set y 0.0
        foreach pin $pins {
            lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] pin_x pin_y
            set x [expr {$x + $pin_x / double($dbu) / [llength $pins]}]
            set y [expr {$y + $pin_y / double($dbu) / [llength $pins]}]
        }
        incr inserted
        insert_buffer -buffer_cell $delay_cell -load_pins $pins -location [list $x $y] \
            -buffer_name eco_hold_${eco_mode}_$inserted -net_name eco_hold_${eco_mode}_$inserted
    }
}
puts "eco: $inserted delay cells in $eco_mode mode"
detailed_placement

# ROUTING OF THE CHANGED NETS
global_route -start_incremental
set rerouted 0
foreach net [$block getNets] {
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    if {[dict exists $pins_of $name] && [dict get $pins_of $name] eq $pins} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental
detailed_route -output_drc $build/eco/drc_$eco_mode.rpt -verbose 0
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose

if {$eco_mode eq "shift"} {
    write_db $build/eco/shift.odb
} else {
    # FINAL VIEWS
    # The database and the DEF are written before extraction, which drops the router's patches.
    write_db $build/final/drsd.odb
    write_def $build/final/drsd.def
    write_verilog $build/final/drsd.v
    write_sdc -no_timestamp $build/final/drsd.sdc
}

# TIMING AFTER THE ECO
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
if {$eco_mode eq "func"} {
    write_spef $build/final/drsd.spef
}
puts "eco: $eco_mode mode after"
foreach corner {slow fast} {
    report_checks -path_delay min -scenes $corner -format end -group_path_count 1 -digits 1
}
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
