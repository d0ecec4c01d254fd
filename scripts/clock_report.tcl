set start_db final/drsd.odb
set fast_corner 1
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $build/final/drsd.spef
}

# Clock arrival at a register's clock pin, midway between early and late, in ps.
proc arrival {pin clock corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

proc clock_pins {instances} {
    set pins {}
    foreach inst [lsort -unique $instances] {
        set pin [get_pins -quiet $inst/CLK]
        if {[llength $pin]} { lappend pins $pin }
    }
    return $pins
}

proc instances_of {objects} {
    set found {}
    foreach object $objects {
        if {[catch {get_cells -of_objects $object} cell] || ![llength $cell]} continue
        lappend found [get_full_name $cell]
    }
    return $found
}

# PORT REGISTERS
# Inputs that go first to a flip-flop and outputs that come from one, by clock.
set groups [dict create]
dict set groups clk {carrier and result inputs} \
    [instances_of [get_fanout -endpoints_only -from [get_ports {rx0_* rx1_* rx2_* rx3_* rx_time* rpt_ready}]]]
dict set groups clk {result outputs} \
    [instances_of [get_fanin -startpoints_only -to [get_ports {rpt_valid rpt_data*}]]]
dict set groups pclk {APB inputs} \
    [instances_of [get_fanout -endpoints_only -from [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]]]
dict set groups pclk {APB and interrupt outputs} \
    [instances_of [get_fanin -startpoints_only -to [get_ports {apb_prdata* apb_pready apb_pslverr irq}]]]

set report [open $build/final/clock_report.txt w]
set line [format "%-6s %-6s %-28s %6s %9s %9s %9s %9s" clock corner registers count min_ps mean_ps max_ps skew_ps]
puts $report $line
puts $line
foreach corner {slow fast} {
    dict for {clock entries} $groups {
        set everything [all_registers -clock $clock -clock_pins -edge_triggered]
        set sets [dict create {whole tree} $everything]
        dict for {name instances} $entries {
            dict set sets $name [clock_pins $instances]
        }
        dict for {name pins} $sets {
            set times {}
            foreach pin $pins {
                set time [arrival $pin $clock $corner]
                if {$time ne ""} { lappend times $time }
            }
            if {![llength $times]} {
                error "clock_report: no arrival for $clock $name at $corner"
            }
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set line [format "%-6s %-6s %-28s %6d %9.1f %9.1f %9.1f %9.1f" $clock $corner $name [llength $times] $low $mean $high [expr {$high - $low}]]
            puts $report $line
            puts $line
        }
    }
}
close $report
