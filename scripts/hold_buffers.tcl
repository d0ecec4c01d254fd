set mode $::env(HOLD_MODE)
set output_file $::env(HOLD_OUTPUT)
set ::SIGNOFF_MODE $mode
set start_db final/drsd.odb
source flow/setup.tcl
if {[llength [sta::scenes]] != 1} {
    error "hold_buffers: run with FLOW_CORNER=fast, so that the FF corner stands alone"
}

proc is_hold_cell {name} {
    regexp {^(hold[0-9]+|eco_hold_(shift|func)_[0-9]+)$} $name
}

# HOLD CELLS
set hold_cells {}
set strangers {}
foreach cell [get_cells {hold* eco_hold*}] {
    set name [get_full_name $cell]
    if {[is_hold_cell $name]} {
        lappend hold_cells $cell
    } else {
        lappend strangers $name
    }
}
if {[llength $strangers]} {
    error "hold_buffers: [llength $strangers] cells named like hold cells but not of their pattern: [lrange $strangers 0 4]"
}
if {![llength $hold_cells]} {
    error "hold_buffers: no hold cells (hold* or eco_hold_*) in $build/$start_db"
}
puts "hold_buffers: $mode mode, [llength $hold_cells] hold cells"

# EXTRACTION
# The layout's own, as the routed ECO saw it. Unused spare outputs and open carry pins have no
# wire, but a driver with loads and no wire means that the file belongs to another layout.
set spef_file $build/final/drsd.spef
if {![file readable $spef_file]} {
    error "hold_buffers: no extraction at $spef_file"
}
read_spef $spef_file
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial > 0} {
    error "hold_buffers: $spef_file does not cover every net of the layout"
}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        error "hold_buffers: $spef_file has no wire for $name, which drives loads"
    }
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set out [open $output_file w]
puts $out [join [list source $mode [file normalize $build/$start_db] [file normalize $spef_file] [file normalize $sdc_file]] \t]

proc emit {args} {
    puts $::out [join $args \t]
}

proc ps {seconds} {
    format %.3f [expr {$seconds * 1e12}]
}

# PIN KINDS
# Kind of a non-hold pin: port, register, macro, clock_gate or logic, with the library pin.
proc pin_kind {pin} {
    if {[sta::object_type $pin] eq "Port" || [$pin is_top_level_port]} {
        return [list port [get_full_name $pin] [get_property $pin direction]]
    }
    set cell [get_cells -of_objects $pin]
    set port [get_property [get_property $pin liberty_port] name]
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        return [list macro $master $port]
    }
    if {[get_property $cell is_clock_gate]} {
        return [list clock_gate $master $port]
    }
    if {[get_property $cell is_sequential]} {
        return [list register $master $port]
    }
    return [list logic $master $port]
}

set known_pins {}
proc note_pin {pin} {
    set name [get_full_name $pin]
    if {![dict exists $::known_pins $name]} {
        dict set ::known_pins $name 1
        emit pin $name {*}[pin_kind $pin]
    }
    return $name
}

# LAUNCH CLOCK
# Early clock arrival at the launching register or macro and the clock net at its pin. A port
# has neither.
set falling {}
foreach pin [all_registers -fall_clock [all_clocks] -clock_pins] {
    dict set falling [get_full_name $pin] 1
}
proc launch_clock {start} {
    if {[sta::object_type $start] eq "Port" || [$start is_top_level_port]} {
        return {"" -}
    }
    set cell [get_cells -of_objects $start]
    foreach pin [get_pins -of_objects $cell] {
        set port [get_property $pin liberty_port]
        if {$port eq "" || ![get_property $port is_register_clock]} continue
        set edge [expr {[dict exists $::falling [get_full_name $pin]] ? "fall" : "rise"}]
        return [list [sta::Pin_arrival $pin $edge min] [get_full_name [get_nets -of_objects $pin]]]
    }
    error "hold_buffers: no clock pin on [get_full_name $cell], the start of a path"
}

# PATH FIELDS
# Hold cells add their own delay and that of the wire they drive.
proc path_fields {path_end} {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set start_clock [get_property $path_end startpoint_clock]
    set end_clock [get_property $path_end endpoint_clock]
    set points [get_property $path_end points]
    set arrivals {}
    set pins {}
    foreach point $points {
        lappend pins [get_full_name [get_property $point pin]]
        lappend arrivals [get_property $point arrival]
    }
    set hold_delay 0.0
    set hold_cells {}
    for {set index 0} {$index < [llength $pins]} {incr index} {
        lassign [split [lindex $pins $index] /] cell pin_name
        if {$pin_name ne "A" || ![is_hold_cell $cell] || $index + 2 >= [llength $pins]} continue
        set hold_delay [expr {$hold_delay + [lindex $arrivals $index+2] - [lindex $arrivals $index]}]
        lappend hold_cells $cell
    }
    lassign [launch_clock $start] launch launch_net
    if {$launch eq ""} {
        # A port starts at the clock arrival of its reference pin, its least input delay being 0.
        set launch [lindex $arrivals 0]
    } else {
        set launch [ps $launch]
    }
    set capture [ps [$path_end target_clk_arrival]]
    set crpr [ps [$path_end check_crpr]]
    set margin [ps [$path_end margin]]
    set required [ps [$path_end data_required_time]]
    set uncertainty [expr {$required - $capture - $crpr - $margin}]
    set capture_pin [get_property $path_end endpoint_clock_pin]
    set capture_net [expr {$capture_pin in {"" NULL} ? "-" : [get_full_name [get_nets -of_objects $capture_pin]]}]
    list [note_pin $start] [get_full_name $start_clock] [note_pin $end] [get_full_name $end_clock] \
        [$path_end check_role] [ps [$path_end slack]] [ps [$path_end data_arrival_time]] $required \
        $launch $capture $crpr $margin [format %.3f $uncertainty] [format %.3f $hold_delay] \
        [expr {[llength $hold_cells] ? [join $hold_cells ,] : "-"}] $launch_net $capture_net
}

# CHAINS AND PATHS
# Each cell's driver, loads and the endpoints it reaches, and the worst hold path through it.
set endpoints {}
foreach cell $hold_cells {
    set name [get_full_name $cell]
    set input [get_pins $name/A]
    set output [get_pins $name/Y]
    set drivers [lmap pin [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"] {
        if {[get_full_name [get_cells -of_objects $pin]] eq $name} continue
        set pin
    }]
    set drivers [concat $drivers [get_ports -quiet -of_objects [get_nets -of_objects $input] -filter "direction == input"]]
    if {[llength $drivers] != 1} {
        error "hold_buffers: $name/A has [llength $drivers] drivers"
    }
    set loads {}
    foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        lappend loads [note_pin $pin]
    }
    foreach port [get_ports -quiet -of_objects [get_nets -of_objects $output] -filter "direction == output"] {
        lappend loads [note_pin $port]
    }
    if {![llength $loads]} {
        error "hold_buffers: $name/Y drives nothing"
    }
    set reached {}
    foreach pin [get_fanout -from $output -endpoints_only] {
        set pin_name [note_pin $pin]
        lappend reached $pin_name
        dict set endpoints $pin_name $pin
    }
    emit cell $name [get_property $cell ref_name] [note_pin [lindex $drivers 0]] [join $loads ,] [join $reached ,]

    set path_ends [find_timing_paths -through $output -path_delay min -sort_by_slack]
    if {[llength $path_ends]} {
        emit through $name {*}[path_fields [lindex $path_ends 0]]
    } else {
        emit through $name none
    }
}

# ENDPOINTS
# The four worst distinct paths to each endpoint that the hold cells reach.
set count 0
foreach path_end [find_timing_paths -to [dict values $endpoints] -path_delay min \
        -group_path_count 100000000 -endpoint_path_count 4 -unique_paths_to_endpoint] {
    emit path {*}[path_fields $path_end]
    incr count
}
puts "hold_buffers: [dict size $endpoints] endpoints, $count paths"
emit end
close $out
