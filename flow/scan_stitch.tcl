# SCAN CHAINS
# SDFH has only QN, so every flip-flop of a chain inverts the shifted bit.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    return NULL
}

# A clock net is followed back through buffers and clock gates to its port. An inverter
# would give the flip-flop the other edge, which the chains do not handle.
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} { return "" }
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return "" }
        if {[string match *dbBTerm* $driver]} {
            return [$driver getName]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match BUF* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "scan: clock of [$net getName] comes from $master [$inst getName]"
        }
    }
    return ""
}

# The buffer that takes a chain's last bit towards its scan_out port: port buffers that
# repair put in after the first stitch are passed over. The walk stops at a buffer that also
# drives other loads: repair may have put one behind the old last flip-flop for its functional
# loads and the port together, and that one must keep its input.
proc chain_end_buffer {index} {
    global block
    set net [$block findNet "scan_out\[$index\]"]
    if {$net eq "NULL"} {
        error "scan: no net scan_out\[$index\]"
    }
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [net_driver $net]
        if {![string match *dbITerm* $driver] || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set buffer [$driver getInst]
        set input [[$buffer findITerm A] getNet]
        if {$input eq "NULL"} { return $buffer }
        set source [net_driver $input]
        if {![string match *dbITerm* $source] || ![string match BUF* [[[$source getInst] getMaster] getName]]} {
            return $buffer
        }
        set loads [lmap iterm [$input getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1 || [llength [$input getBTerms]]} {
            return $buffer
        }
        set net $input
    }
    error "scan: no end buffer found before scan_out\[$index\]"
}

# The net that takes a chain's first bit from its scan_in port: a port buffer that repair put
# in after the first stitch is passed over.
proc chain_head_net {index} {
    global block
    set net [$block findNet "scan_in\[$index\]"]
    if {$net eq "NULL"} {
        error "scan: no net scan_in\[$index\]"
    }
    for {set depth 0} {$depth < 8} {incr depth} {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1} { return $net }
        set buffer [[lindex $loads 0] getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} { return $net }
        set net [[$buffer findITerm Y] getNet]
        if {$net eq "NULL"} {
            error "scan: the buffer [$buffer getName] after scan_in\[$index\] drives no net"
        }
    }
    error "scan: no head net found after scan_in\[$index\]"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# FLIP-FLOPS BY CLOCK
set flops {}
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root ni {clk pclk}} {
        error "scan: [$inst getName] is clocked from '$root'"
    }
    dict set domains [$inst getName] $root
    dict set flops [$inst getName] $inst
}
# Spare flip-flops stay out of the chains, and the lockup latches of an earlier stitch go below.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]] || [string match scan_lockup_* [$inst getName]]} continue
    if {[string match DFF* $master] || [string match DLL* $master] || [string match DHL* $master]} {
        error "scan: [$inst getName] ($master) cannot join a chain"
    }
}

# SYNCHRONIZER PAIRS
# A first stage stays ahead of its own second stage in the chain, so that its output
# reaches its second stage and nothing else, and no chain ends on it.
set follower {}
dict for {name inst} $flops {
    if {![regexp {^(.*)\.sync_first(.*)$} $name -> prefix suffix]} continue
    set matches [lsearch -all -inline -glob [dict keys $flops] "$prefix.sync_second*"]
    if {[llength $matches] != 1} {
        error "scan: no single second stage for $name"
    }
    set second [lindex $matches 0]
    if {[dict get $domains $name] ne [dict get $domains $second]} {
        error "scan: $name and $second have different clocks"
    }
    dict set follower $name $second
}
set followers [dict values $follower]

# UNSTITCH
# Once the tree stands the chains are stitched again in the order of its leaves. The old links,
# lockup latches and port links go first, so that each scan input reads its own flip-flop again.
set tree_built [expr {[info exists ::scan_by_leaf] && $::scan_by_leaf}]

# Every input pin but the scan inputs keeps its net through the second stitch, which checks it
# at the end.
proc functional_inputs {} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match scan_lockup_* $name]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} continue
            set net [$iterm getNet]
            dict set found $name/$pin [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
    }
    return $found
}
if {$tree_built} {
    set inputs_before [functional_inputs]
    set end_buffers {}
    dict for {name inst} $flops {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect [[$inst findITerm QN] getNet]
    }
    foreach inst [$block getInsts] {
        if {[string match scan_lockup_* [$inst getName]]} {
            set latch_output [[$inst findITerm Q] getNet]
            odb::dbInst_destroy $inst
            if {$latch_output ne "NULL" && ![llength [$latch_output getITerms]] && ![llength [$latch_output getBTerms]]} {
                odb::dbNet_destroy $latch_output
            }
        }
    }
    for {set index 0} {$index < 16} {incr index} {
        set buffer [chain_end_buffer $index]
        if {$buffer ne ""} {
            [$buffer findITerm A] disconnect
            lappend end_buffers [$buffer getName]/A
        }
    }
}

# PLACEMENT UNITS
# A unit is one flip-flop or one synchronizer pair, at the place of its first element, on the
# clock net of its first element.
set units {clk {} pclk {}}
dict for {name inst} $flops {
    if {$name in $followers} continue
    set members [list $name]
    if {[dict exists $follower $name]} { lappend members [dict get $follower $name] }
    lassign [centre $inst] x y
    dict lappend units [dict get $domains $name] [list $x $y $members [[[$inst findITerm CLK] getNet] getName]]
}

# SERPENTINE
# Bands of equal height are walked west to east and east to west in turn.
proc serpentine {list band} {
    set ordered {}
    set rows {}
    foreach unit $list {
        dict lappend rows [expr {int([lindex $unit 1] / $band)}] $unit
    }
    foreach row [lsort -integer [dict keys $rows]] {
        set direction [expr {$row % 2 ? "-decreasing" : "-increasing"}]
        lappend ordered {*}[lsort -integer $direction -index 0 [dict get $rows $row]]
    }
    return $ordered
}

# LEAF ORDER
# Before the tree, the chains follow the placement alone. After it, every leaf's units follow
# each other, so that a shift path crosses between leaves, whose skew needs hold buffers, once
# a leaf. The leaves are walked in serpentine order of their centres, and the units of a leaf
# west to east or east to west with the band that holds the leaf.
proc leaf_order {list band} {
    global tree_built
    if {!$tree_built} {
        return [serpentine $list $band]
    }
    set leaves {}
    foreach unit $list {
        dict lappend leaves [lindex $unit 3] $unit
    }
    set centres {}
    dict for {leaf members} $leaves {
        set x 0.0
        set y 0.0
        foreach unit $members {
            set x [expr {$x + [lindex $unit 0]}]
            set y [expr {$y + [lindex $unit 1]}]
        }
        set count [llength $members]
        lappend centres [list [expr {round($x / $count)}] [expr {round($y / $count)}] $leaf]
    }
    set leaf_band [expr {4 * $band}]
    set ordered {}
    foreach centre [serpentine $centres $leaf_band] {
        lassign $centre x y leaf
        set direction [expr {int($y / $leaf_band) % 2 ? "-decreasing" : "-increasing"}]
        lappend ordered {*}[lsort -integer $direction -index 0 [dict get $leaves $leaf]]
    }
    return $ordered
}
set band_height 4.32
set band [expr {round($band_height * $dbu)}]
set path [leaf_order [dict get $units clk] $band]
set apb_path [leaf_order [dict get $units pclk] $band]

# The pclk flip-flops go into the clk path as one run, where it adds the least wire.
if {[llength $apb_path] > 0} {
    set head [lrange [lindex $apb_path 0] 0 1]
    set tail [lrange [lindex $apb_path end] 0 1]
    set best 0
    set best_cost [expr {[distance $tail [lrange [lindex $path 0] 0 1]]}]
    for {set index 1} {$index <= [llength $path]} {incr index} {
        set before [lrange [lindex $path [expr {$index - 1}]] 0 1]
        if {$index == [llength $path]} {
            set cost [distance $before $head]
        } else {
            set after [lrange [lindex $path $index] 0 1]
            set cost [expr {[distance $before $head] + [distance $tail $after] - [distance $before $after]}]
        }
        if {$cost < $best_cost} {
            set best $index
            set best_cost $cost
        }
    }
    set path [linsert $path $best {*}$apb_path]
}

# CUTS
# The path is cut at unit boundaries into chains of nearly equal flip-flop counts. A cut
# that would end a chain on a held bus register of a crossing moves on by a unit, because
# the chain's last flip-flop drives its scan_out port in func mode too, and that port is
# no qualified receiver of the bus.
set chain_count 16
set total [dict size $flops]
set bus_patterns {*.u_config_crossing.cfg_bus_* *.u_status_crossing.status_bus_*}
proc crossing_bus {name} {
    global bus_patterns
    foreach pattern $bus_patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}
set chains {}
set chain {}
set placed 0
set deferred 0
foreach unit $path {
    set members [lindex $unit 2]
    set limit [expr {double($total) * ([llength $chains] + 1) / $chain_count}]
    if {[llength $chain] > 0 && [llength $chains] < $chain_count - 1 && $placed + [llength $members] / 2.0 > $limit} {
        if {[crossing_bus [lindex $chain end]]} {
            incr deferred
        } else {
            lappend chains $chain
            set chain {}
        }
    }
    lappend chain {*}$members
    incr placed [llength $members]
}
lappend chains $chain
if {[llength $chains] != $chain_count} {
    error "scan: [llength $chains] chains instead of $chain_count"
}
foreach chain $chains {
    if {[crossing_bus [lindex $chain end]]} {
        error "scan: a chain ends on [lindex $chain end], a held bus register of a crossing"
    }
}
puts "scan: $deferred cuts moved past a crossing's bus register"
set lengths [lmap chain $chains {llength $chain}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest > 1.1 * $shortest} {
    error "scan: chain lengths $shortest to $longest differ by more than 10%"
}

# STITCHING
# Each link joins QN to the next SI. Where a chain changes clock, a lockup latch clocked
# by the launching flip-flop's clock holds the bit through the high phase, so that skew
# between the two trees up to half a shift period is safe.
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set chain_file [open $build/[expr {$tree_built ? "cts" : "place"}]/scan_chains.txt w]
puts $chain_file "# chain position instance kind clock"
set lockups 0
set tie_nets {}
set wire 0
set longest_link 0
for {set index 0} {$index < $chain_count} {incr index} {
    set link [chain_head_net $index]
    set previous ""
    set position 0
    foreach name [lindex $chains $index] {
        set inst [dict get $flops $name]
        set domain [dict get $domains $name]
        if {$previous ne "" && [dict get $domains $previous] ne $domain} {
            set source [dict get $flops $previous]
            set latch_name scan_lockup_$lockups
            set latch [odb::dbInst_create $block $latch_master $latch_name]
            $latch setLocation {*}[lrange [$source getLocation] 0 1]
            $latch setPlacementStatus PLACED
            [$latch findITerm CLK] connect [[$source findITerm CLK] getNet]
            [$latch findITerm D] connect $link
            set link [odb::dbNet_create $block ${latch_name}_q]
            [$latch findITerm Q] connect $link
            puts $chain_file "$index $position $latch_name latch [dict get $domains $previous]"
            incr position
            incr lockups
        }
        if {$previous ne ""} {
            set span [distance [centre [dict get $flops $previous]] [centre $inst]]
            set wire [expr {$wire + $span}]
            set longest_link [expr {max($longest_link, $span)}]
        }
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $link
        set link [[$inst findITerm QN] getNet]
        puts $chain_file "$index $position [string map {\\ {}} $name] flop $domain"
        incr position
        set previous $name
    }

    # The port keeps a buffer of its own, the one that drove the tie-off where there is one.
    set port_net [$block findNet "scan_out\[$index\]"]
    set driver [net_driver $port_net]
    set buffer [chain_end_buffer $index]
    if {$buffer ne ""} {
        lappend tie_nets [[$buffer findITerm A] getNet]
        [$buffer findITerm A] disconnect
    } else {
        if {[string match *dbITerm* $driver]} {
            $driver disconnect
        }
        set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
        $buffer setLocation {*}[lrange [[dict get $flops $previous] getLocation] 0 1]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm Y] connect $port_net
    }
    [$buffer findITerm A] connect $link
}
close $chain_file

# The tie cells that drove the ports go once they have no load left.
foreach net [lsort -unique $tie_nets] {
    if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} continue
    set driver [lindex [$net getITerms] 0]
    if {[string match TIE* [[[$driver getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
    }
}

# CHECKS
# A buffer whose input moved to a new last flip-flop must lead to its port and to nothing else.
if {$tree_built} {
    set changed {}
    dict for {pin net} [functional_inputs] {
        if {$pin in $end_buffers} continue
        if {![dict exists $inputs_before $pin] || [dict get $inputs_before $pin] ne $net} { lappend changed $pin }
    }
    foreach pin $end_buffers {
        set net [[[$block findInst [file dirname $pin]] findITerm Y] getNet]
        while {![llength [$net getBTerms]]} {
            set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                lappend changed "[file dirname $pin] (drives [llength $loads] loads)"
                break
            }
            set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
        }
    }
    if {[llength $changed]} {
        error "scan: the second stitch changed [llength $changed] pins that are no scan input: [lrange $changed 0 4]"
    }
}

# No scan input may still read its own flip-flop.
dict for {name inst} $flops {
    if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
        error "scan: $name is in no chain"
    }
}
puts "scan: [dict size $flops] flip-flops in $chain_count chains of $shortest to $longest, $lockups lockup latches"
puts "scan: [llength [dict get $units pclk]] pclk units, [dict size $follower] synchronizer pairs kept in order"
puts "scan: links [format %.0f [expr {double($wire) / $dbu}]] um in all, longest [format %.1f [expr {double($longest_link) / $dbu}]] um"
