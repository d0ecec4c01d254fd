# SPARE CELLS
# Sourced after the chains are stitched, so that no chain takes a spare flip-flop. Spares
# and revision tie cells are placed FIRM, so that no later legalisation moves them.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set spare_plan flow/spare_plan.txt

# PLAN
set spare_cells {}
set spare_groups {}
set channel [open $spare_plan]
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    switch [lindex $line 0] {
        cell - tie { lappend spare_cells [lrange $line 0 3] }
        group { lappend spare_groups [lrange $line 1 3] }
        default { error "spares: cannot read '$line' in $spare_plan" }
    }
}
close $channel
if {![llength $spare_cells] || ![llength $spare_groups]} {
    error "spares: $spare_plan names no cells or no groups"
}
foreach entry $spare_cells {
    if {[$db findMaster [lindex $entry 2]] eq "NULL"} {
        error "spares: no master [lindex $entry 2]"
    }
}

# ROWS AND OBSTACLES
# A spare may only stand on a row, clear of macros, taps, blockages (the channel mouths'
# soft ones too) and of the spares placed before it.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spare_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend spare_rows [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient]]
}
set spare_obstacles {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    lappend spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Lower-left corner nearest to (x, y), in whole sites and rows, at which cells of the given
# widths, laid west to east in consecutive rows, each lie on a row and overlap nothing.
proc legal_origin {x y widths_by_row} {
    global site_width row_height spare_rows spare_obstacles
    set x0 [expr {round(double($x) / $site_width) * $site_width}]
    set y0 [expr {int(double($y) / $row_height) * $row_height}]
    set reach [expr {80 * $site_width}]
    set rows {}
    foreach row $spare_rows {
        lassign $row xl yl xh
        if {$xh >= $x0 - $reach && $xl <= $x0 + 2 * $reach && abs($yl - $y0) <= 8 * $row_height} { lappend rows $row }
    }
    set near {}
    foreach box $spare_obstacles {
        lassign $box xl yl xh yh
        if {$xh >= $x0 - $reach && $xl <= $x0 + 2 * $reach && $yh >= $y0 - 8 * $row_height && $yl <= $y0 + 8 * $row_height} {
            lappend near $box
        }
    }
    set tries {}
    for {set dy -4} {$dy <= 4} {incr dy} {
        for {set dx -60} {$dx <= 60} {incr dx} {
            lappend tries [list [expr {abs($dx) * $site_width + abs($dy) * $row_height}] $dy $dx]
        }
    }
    foreach try [lsort -integer -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $tries]]] {
        lassign $try cost dy dx
        set origin_x [expr {$x0 + $dx * $site_width}]
        set origin_y [expr {$y0 + $dy * $row_height}]
        set legal 1
        set orients {}
        for {set index 0} {$index < [llength $widths_by_row] && $legal} {incr index} {
            set yl [expr {$origin_y + $index * $row_height}]
            set yh [expr {$yl + $row_height}]
            set xl $origin_x
            set xh [expr {$xl + [tcl::mathop::+ {*}[lindex $widths_by_row $index]]}]
            set orient ""
            foreach row $rows {
                lassign $row rxl ryl rxh rorient
                if {$ryl == $yl && $rxl <= $xl && $xh <= $rxh} { set orient $rorient }
            }
            if {$orient eq ""} { set legal 0; break }
            lappend orients $orient
            foreach box $near {
                lassign $box bxl byl bxh byh
                if {$xl < $bxh && $bxl < $xh && $yl < $byh && $byl < $yh} { set legal 0; break }
            }
        }
        if {$legal} { return [list $origin_x $origin_y $orients] }
    }
    return ""
}

# Places cells west to east in rows from a legal origin, FIRM, and keeps them as obstacles.
proc place_rows {origin insts_by_row} {
    global row_height spare_obstacles
    lassign $origin x0 y0 orients
    for {set index 0} {$index < [llength $insts_by_row]} {incr index} {
        set x $x0
        set y [expr {$y0 + $index * $row_height}]
        foreach inst [lindex $insts_by_row $index] {
            $inst setOrient [lindex $orients $index]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            set width [[$inst getMaster] getWidth]
            lappend spare_obstacles [list $x $y [expr {$x + $width}] [expr {$y + $row_height}]]
            set x [expr {$x + $width}]
        }
    }
}

# SPARE GROUPS
set spare_names {}
set spare_nets {}
set spare_moves {}
foreach group $spare_groups {
    lassign $group group_name x y
    set widths {{} {}}
    foreach entry $spare_cells {
        lassign $entry kind name master row
        lset widths $row end+1 [[$db findMaster $master] getWidth]
    }
    set origin [legal_origin [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $widths]
    if {$origin eq ""} {
        error "spares: no legal place for group $group_name near ($x, $y)"
    }
    lappend spare_moves [expr {abs([lindex $origin 0] - round($x * $dbu)) + abs([lindex $origin 1] - round($y * $dbu))}]

    set insts_by_row {{} {}}
    set ties {}
    foreach entry $spare_cells {
        lassign $entry kind name master row
        set inst [odb::dbInst_create $block [$db findMaster $master] spare_${group_name}_$name]
        lset insts_by_row $row end+1 $inst
        lappend spare_names [$inst getName]
        if {$kind eq "tie"} { dict set ties $row $inst }
    }
    place_rows $origin $insts_by_row

    # Every input of a row, clock pins included, hangs on that row's tie cell.
    dict for {row tie} $ties {
        set net [odb::dbNet_create $block spare_${group_name}_low$row]
        lappend spare_nets [$net getName]
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} { $iterm connect $net }
        }
        foreach inst [lindex $insts_by_row $row] {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $net }
            }
        }
    }
}
global_connect

# The tree builder stops on a flip-flop under dont_touch, so the spare flip-flops
# get theirs in flow/cts.tcl once the tree stands.
set spare_flops {}
set spare_kept {}
foreach name $spare_names {
    if {[string match DFF* [[[$block findInst $name] getMaster] getName]]} {
        lappend spare_flops $name
    } else {
        lappend spare_kept $name
    }
}
set_dont_touch [get_cells $spare_kept]
set_dont_touch [get_nets $spare_nets]
puts "spares: [llength $spare_groups] groups, [llength $spare_names] cells ([llength $spare_flops] flip-flops), legalised within [format %.3f [expr {[tcl::mathfunc::max {*}$spare_moves] / double($dbu)}]] um"

# REVISION TIE PAIRS
# Each bit of the metal revision is a TIEHI and TIELO pair of which one drives the bit. The
# pair stands side by side in one row at the bit's loads, so that a change of revision moves
# the bit's wire from one output to the other in metal alone.
set pair_cells {}
foreach bit {0 1 2 3} {
    foreach side {high low} {
        set inst [$block findInst u_apb_regs.u_metal_bit$bit.u_$side]
        if {$inst ne "NULL"} { lappend pair_cells $inst }
    }
}
if {[llength $pair_cells] == 0} {
    puts "spares: no revision tie pairs found"
} elseif {[llength $pair_cells] != 8} {
    error "spares: [llength $pair_cells] of the 8 revision tie cells found: [lmap inst $pair_cells {$inst getName}]"
} else {
    foreach {high low} $pair_cells {
        set loads {}
        set nets {}
        foreach inst [list $high $low] {
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                set net [$iterm getNet]
                lappend nets $net
                foreach load [$net getITerms] {
                    if {[$load isInputSignal]} { lappend loads [$load getInst] }
                }
            }
        }
        if {![llength $loads]} {
            error "spares: neither [$high getName] nor [$low getName] drives a load"
        }
        set x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex [$load getLocation] 0}]] / [llength $loads]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex [$load getLocation] 1}]] / [llength $loads]}]
        set origin [legal_origin $x $y [list [list [[$high getMaster] getWidth] [[$low getMaster] getWidth]]]]
        if {$origin eq ""} {
            error "spares: no legal place for [$high getName] and [$low getName]"
        }
        place_rows $origin [list [list $high $low]]
        set_dont_touch [get_cells [list [$high getName] [$low getName]]]
        foreach net $nets {
            set_dont_touch [get_nets [$net getName]]
        }
        puts "spares: [$high getName] and [$low getName] at ([format %.3f [expr {[lindex $origin 0] / double($dbu)}]], [format %.3f [expr {[lindex $origin 1] / double($dbu)}]]), [llength $loads] loads"
    }
}
