set start_db place/placed.odb
set fast_corner 1
source flow/setup.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
file mkdir $build/cts
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# CLOCK WIRES
# The tree is routed on M5 and above, so it is estimated with M5's resistance rather than
# the platform's average clock wire, which is two and a half times higher.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would put the SRAMs and register files on a macro tree of their own,
# clocked well before the registers that talk to them. Their clock pins leave their nets
# here and join the nearest leaf of the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        # A macro behind its own clock gate keeps its pin: the gate sits beside it and joins the
        # register tree as a leaf.
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]
            && [llength [$net getITerms]] == 2} continue
        lappend macro_clocks [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $macro_clocks] macro clock pins held off the tree"

# TREE
# LVT buffers only, so the tree matches the flip-flops' corner behaviour. Both clocks get a
# tree, and the tree builder balances the branches behind the clock gates against the free
# ones. The skew bound keeps it from spending skew on timing at the port registers.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
unset_dont_use $tree_buffers
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx12_ASAP7_75t_L \
    -apply_ndr none -max_skew 25

# SPARE FLIP-FLOPS
# They stay free of dont_touch up to here, because the tree builder stops on a flip-flop under
# dont_touch. From here on they are kept like the other spares.
set spare_flops {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [string match DFF* [[$inst getMaster] getName]]} {
        lappend spare_flops [$inst getName]
    }
}
if {![llength $spare_flops]} {
    error "cts: no spare flip-flops"
}
set_dont_touch [get_cells $spare_flops]
puts "cts: [llength $spare_flops] spare flip-flops under dont_touch"

# MACROS ON THE REGISTER TREE
# Leaf nets of the tree below a clock net.
proc tree_leaves {net_name} {
    global block
    set leaves {}
    set queue [list [$block findNet $net_name]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set below {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUFx*_ASAP7_75t_L [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend below [$output getNet] }
            }
        }
        if {[llength $below]} {
            lappend queue {*}$below
        } else {
            lappend leaves $net
        }
    }
    return $leaves
}

# Each macro clock pin gets a buffer of its own beside it, in parallel with the leaf buffer
# of its clock that stands nearest, so that it is clocked with that leaf's flip-flops and
# keeps its pin and wire off their net.
set macro_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set count 0
foreach entry $macro_clocks {
    lassign $entry iterm net_name
    set pin_box [$iterm getBBox]
    set x [$pin_box xCenter]
    set y [$pin_box yCenter]
    set best ""
    set best_distance inf
    foreach leaf [tree_leaves $net_name] {
        set driver [$leaf getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [[$driver getInst] getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        $iterm connect [$block findNet $net_name]
        continue
    }
    set feed [[[$best getInst] findITerm A] getNet]
    incr count
    set buffer [odb::dbInst_create $block $macro_buffer_master macro_clock_buffer_$count]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block macro_clock_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net
}
global_connect

# SCAN CHAINS BY LEAF
# In R18 three in four hold buffers of release 1.2 sat on shift paths between flip-flops of
# different leaves, and almost none between flip-flops of one leaf. The chains are stitched
# again leaf by leaf.
set ::scan_by_leaf 1
source flow/scan_stitch.tcl

# APB TREE DELAY
# In shift mode both clocks run at 10 ns and the crossings between them are timed as one
# domain, with hold. The APB tree is far smaller than the core tree, so buffers at its root
# bring its mean insertion delay up to the core tree's, within half a buffer.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc mean_arrival {clock} {
    set pins [all_registers -clock $clock -clock_pins -edge_triggered]
    set total 0.0
    set count 0
    for {set index 0} {$index < [llength $pins]} {incr index 7} {
        with_output_to_variable text { report_arrival -scene slow -digits 3 [lindex $pins $index] }
        if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            set total [expr {$total + ($early + $late) / 2.0}]
            incr count
        }
    }
    return [expr {$total / $count}]
}
set port_box [[$block findBTerm pclk] getBBox]
set delay_location [list [expr {[$port_box xMin] / double($dbu) - 3.0}] [expr {[$port_box yMin] / double($dbu)}]]
set gap [expr {[mean_arrival clk] - [mean_arrival pclk]}]
set count 0
while {$gap > 0 && $count < 24} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net pclk -location $delay_location \
        -buffer_name pclk_delay -net_name pclk_delay
    incr count
    estimate_parasitics -placement
    set next [expr {[mean_arrival clk] - [mean_arrival pclk]}]
    set step [expr {$gap - $next}]
    set gap $next
    if {$gap < $step / 2.0} break
}
detailed_placement
estimate_parasitics -placement
puts "cts: $count buffers at the APB tree's root, core tree [format %.1f [mean_arrival clk]] ps, APB tree [format %.1f [mean_arrival pclk]] ps"

# SYNCHRONIZER INPUTS
# In shift mode both clocks come from one 10 ns tester clock, so the toggles between the domains
# are timed for hold with both trees' latencies, which the flow's constraints leave out since they
# time the crossings as asynchronous. The full sign-off of commit 692c519 missed that hold by
# 0.9 ps at FF (status_ack into the core's acknowledge synchronizer). A delay cell ahead of each
# toggle synchronizer's first stage covers the few picoseconds between the trees.
set synchronizer_inputs [get_pins -quiet {*u_req_sync.sync_first*/D *u_ack_sync.sync_first*/D}]
puts "cts: [llength $synchronizer_inputs] toggle synchronizer inputs get a delay cell"
set count 0
foreach pin $synchronizer_inputs {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    lassign [$inst getLocation] x y
    incr count
    insert_buffer -buffer_cell HB2xp67_ASAP7_75t_L -load_pins $pin \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name synchronizer_delay_$count -net_name synchronizer_delay_$count
}
set_dont_touch [get_cells -quiet synchronizer_delay_*]
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# The port budgets count from the registers' mean clock arrival, which only exists once
# the tree stands, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "cts: after the tree"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_timing -setup -setup_margin 10
# Hold buffers may use the larger HB delay cells, which the fractional-drive rule bars
# elsewhere; with HB1 and HB2 barred as well the base took 18% fewer hold cells.
# The margin is the one that the routed ECO keeps: R18 found the flow's FF hold at most
# 5 ps above the sign-off's on the endpoints that carry hold cells, and 3 ps are asked.
set hold_margin 8
unset_dont_use {HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin $hold_margin
# The delay cells that hold repair puts before the register files can pass the slew limit
# at SS. The slew is repaired, and the hold that this costs is taken back with buffers.
repair_design
set_dont_use {HB*xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# TRUNK RULE
# Nets between tree cells get double spacing, the nets at the sinks keep the default rule.
# The width stays single: the kit's width tables allow no double width on M4 to M7 (0.024
# then 0.12 um on M4 and M5), and the router would draw such wires at the least width
# and drop the rule's spacing too.
create_ndr -name clock_trunk -spacing *2
set trunks 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaf 1
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUFx*_ASAP7_75t_L [[[$iterm getInst] getMaster] getName]]} { set leaf 0 }
    }
    if {!$leaf} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunks
    }
}
puts "cts: $trunks trunk nets on the double rule"

# REPORTS
puts "cts: after repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1
report_design_area
write_db $build/cts/cts.odb
write_def $build/cts/cts.def
