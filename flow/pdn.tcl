# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 under the rows, M9 straps above, joined by single-column via stacks
# so that each stack takes only a track or two of M3 to M7, which carry no straps.
# The pitch puts both nets over every macro, the 8.36 um register files included.
# pdngen's own M8 straps over the rows block the stacks of the rails beside them, their own
# net's too, and it then stops on the rails it cannot reach (PDN-0179), so the M8 straps
# over the rows are drawn after pdngen (below).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.2 -spacing 1.5 -pitch 5.4 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1

# MACRO GRIDS
# M8 straps run east to west over the history rows, where no rail lies beneath, and join
# the M9 straps that cross them. Each is centred on an M4 supply pin of its own net
# (offsets are strap centres from the macro's origin), which one small stack joins to it.
# The M8 to M9 cuts stand 0.114 um apart, since pdngen's default array breaks the V8 rules.
# Single stacks from the pins straight to M9 would take most of the M6 tracks over the
# rows, which the wires between the channels need, so the pins reach M9 through M8 alone.
define_pdn_grid -name history -macro -cells {fakeram_256x64} -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid history -layer M8 -width 0.6 -spacing 0.552 -pitch 2.304 -offset 1.584
add_pdn_connect -grid history -layers {M4 M8} -max_columns 1 -min_width_layers {M5 M6 M7}
add_pdn_connect -grid history -layers {M8 M9} -cut_pitch 0.114

# The DFT RAM and the register files draw 2 mW each, five times a history bank, from a
# smaller area. Their pins stack straight up to every M9 strap that crosses them, one stack
# a pin and strap, and no M8 strap takes the place of those stacks.
define_pdn_grid -name cluster -macro -cells {fakeram7_128x64 fakeregfile_64x64} -voltage_domains CORE \
    -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid cluster -layers {M4 M9} -max_columns 1

pdngen -failed_via_report $build/floorplan/failed_vias.txt

# M9 BESIDE THE KEEP-OUT
# pdngen ends an M9 strap 1 um short of the keep-out's south edge when it runs within the
# wide-metal spacing of the keep-out's west edge. A bump of the package may stand on that
# strap further north, so the strap goes on to the core's north edge at 0.96 um, which
# needs only 0.5 um to the keep-out.
set keepout_x1 [to_dbu [lindex $keepout 0]]
set core_top [[$block getCoreArea] yMax]
set extended 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M9"} continue
            if {[$sbox xMax] > $keepout_x1 - [to_dbu 0.5] || [$sbox xMax] < $keepout_x1 - [to_dbu 2.5]} continue
            if {[$sbox yMax] >= $core_top - [to_dbu 1.0]} continue
            odb::dbSBox_create $swire [$sbox getTechLayer] [$sbox xMin] [expr {[$sbox yMax] - [to_dbu 0.6]}] \
                [expr {[$sbox xMin] + [to_dbu 0.96]}] $core_top STRIPE
            incr extended
        }
    }
}
puts "pdn: $extended M9 straps carried on beside the keep-out"

# M9 UNDER THE KEEP-OUT
# pdngen ends the M9 straps under the keep-out 1 um short of its south edge, so the top
# three rails below it (VSS at 126.90 and 127.44 um, VDD at 127.17 um) got no stack there
# and fed the two top rows over the 0.018 um rails from west of the keep-out, 2 to 30 um
# away: the final drop's worst VDD drop (2.71%, R12) sat at (227.3, 127.2) um on that
# rail. Each such strap goes on to 0.15 um short of the keep-out, and the stack of its
# topmost rail is copied, shifted a rail pitch of its net at a time, onto each rail that
# the longer strap now covers. Nothing enters the keep-out.
set keepout_y1 [to_dbu [lindex $keepout 1]]
set strap_top [expr {$keepout_y1 - [to_dbu 0.15]}]
set rail_pitch [to_dbu 0.54]
set carried_under 0
set stacks_under 0
foreach net_name {VDD VSS} {
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    set net_boxes {}
    foreach sw [[$block findNet $net_name] getSWires] {
        foreach sbox [$sw getWires] { lappend net_boxes $sbox }
    }
    foreach sbox $net_boxes {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M9"} continue
        if {[$sbox xMin] < $keepout_x1 - [to_dbu 0.5]} continue
        if {[$sbox yMax] < $keepout_y1 - [to_dbu 1.2] || [$sbox yMax] > $keepout_y1 - [to_dbu 0.5]} continue
        set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        set old_top [$sbox yMax]
        # The stack's shapes: vias and fill patches of this net centred on the strap's
        # centre line, at the topmost stack the strap ends over.
        set top_y -1
        foreach part $net_boxes {
            if {![$part isVia]} continue
            set px [expr {([$part xMin] + [$part xMax]) / 2}]
            set py [expr {([$part yMin] + [$part yMax]) / 2}]
            if {$px == $x && $py < $old_top && $py > $top_y} { set top_y $py }
        }
        if {$top_y < 0} { error "pdn: M9 strap at x [expr {$x / double($dbu)}] under the keep-out has no stack" }
        set stack {}
        foreach part $net_boxes {
            set px [expr {([$part xMin] + [$part xMax]) / 2}]
            set py [expr {([$part yMin] + [$part yMax]) / 2}]
            if {abs($px - $x) > [to_dbu 0.6] || abs($py - $top_y) > [to_dbu 0.06]} continue
            if {[$part isVia]} {
                lappend stack [list via [expr {[$part getTechVia] ne "NULL" ? [$part getTechVia] : [$part getBlockVia]}] $px $py]
            } elseif {[[$part getTechLayer] getName] ne "M9" && [$part getWireShapeType] eq "DRCFILL"} {
                lappend stack [list fill [$part getTechLayer] [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
            }
        }
        odb::dbSBox_create $swire [$sbox getTechLayer] [$sbox xMin] [expr {$old_top - [to_dbu 0.6]}] \
            [$sbox xMax] $strap_top STRIPE
        incr carried_under
        # The M9 pad of the V8 cut reaches 0.04 um above and below the rail.
        for {set dy $rail_pitch} {$top_y + $dy + [to_dbu 0.04] <= $strap_top} {incr dy $rail_pitch} {
            foreach part $stack {
                if {[lindex $part 0] eq "via"} {
                    lassign $part kind via px py
                    odb::dbSBox_create $swire $via $px [expr {$py + $dy}] STRIPE
                } else {
                    lassign $part kind layer x1 y1 x2 y2
                    odb::dbSBox_create $swire $layer $x1 [expr {$y1 + $dy}] $x2 [expr {$y2 + $dy}] DRCFILL
                }
            }
            incr stacks_under
        }
    }
}
puts "pdn: $carried_under M9 straps carried on under the keep-out, $stacks_under stacks added on the rails there"

# M8 STRAPS OVER THE ROWS AND THE CLUSTER
# Over the rows a strap is 0.4 um wide and centred on a rail of its own net, every
# eighth row for each net, and stops 1.6 um short of the macros. It joins the M9 straps of
# its net at the via stacks of the rail beneath it.
# The register files draw most current of all macros from the fewest M9 straps, and the east
# column sits clear of the straps that the bumps feed. Straps of the same kind therefore run
# over the register files too, from 20.5 um west of the west column, across the M9 straps
# that the bumps there feed, to the east edge, and the straps over the rows keep clear of
# that area.
# Every strap is cut 0.045 um clear of each M8 shape of the other net, and a piece that
# lands on no via stack of its own net is left out.
set strap_clearance 0.045
set strap_layer [$tech findLayer M8]
set shapes {}
foreach net_name {VDD VSS} {
    set boxes {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
                if {"M8" ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} continue
            } elseif {[[$sbox getTechLayer] getName] ne "M8"} {
                continue
            }
            if {[$sbox isVia]} {
                # The M8 part of a stack's via, with its fill patch: 0.2 by 0.04 um at most.
                set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
                set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
                lappend boxes [list [expr {$x - 100}] [expr {$y - 20}] [expr {$x + 100}] [expr {$y + 20}] 1]
            } else {
                lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] 0]
            }
        }
    }
    dict set shapes $net_name $boxes
}
set strap_offsets {VSS 1.0 VDD 3.7}

proc lay_strap {net_name y width x1 x2 {anchored 1}} {
    global shapes strap_clearance strap_layer block strap_offsets dbu
    set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
    set low [to_dbu [expr {$y - $width / 2 - $strap_clearance}]]
    set high [to_dbu [expr {$y + $width / 2 + $strap_clearance}]]
    set cuts {}
    foreach box [dict get $shapes $other] {
        lassign $box bx1 by1 bx2 by2
        if {$by1 < $high && $low < $by2} {
            lappend cuts [list [expr {$bx1 - [to_dbu $strap_clearance]}] [expr {$bx2 + [to_dbu $strap_clearance]}]]
        }
    }
    set start [to_dbu $x1]
    set end [to_dbu $x2]
    set pieces {}
    foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut cx1 cx2
        if {$cx2 < $start || $cx1 >= $end} continue
        if {$cx1 > $start} { lappend pieces [list $start $cx1] }
        set start [expr {max($start, $cx2)}]
    }
    if {$start < $end} { lappend pieces [list $start $end] }
    set strap_low [to_dbu [expr {$y - $width / 2}]]
    set strap_high [to_dbu [expr {$y + $width / 2}]]
    set gap [to_dbu $strap_clearance]
    set ends {}
    foreach piece $pieces {
        lassign $piece px1 px2
        foreach box [dict get $shapes $net_name] {
            lassign $box bx1 by1 bx2 by2
            if {$by1 >= $strap_high || $by2 <= $strap_low} continue
            if {$bx2 <= $px1 && $px1 - $bx2 < $gap} { set px1 [expr {$px1 - $gap}] }
            if {$bx1 >= $px2 && $bx1 - $px2 < $gap} { set px2 [expr {$px2 + $gap}] }
        }
        lappend ends [list $px1 $px2]
    }
    set pieces $ends
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    set laid 0
    foreach piece $pieces {
        lassign $piece px1 px2
        set joins {}
        set first [expr {int(ceil(($px1 / double($dbu) + 0.6 - [dict get $strap_offsets $net_name]) / 5.4))}]
        for {set index $first} {[set center [expr {[dict get $strap_offsets $net_name] + 5.4 * $index}]] + 0.6 <= $px2 / double($dbu)} {incr index} {
            set cx1 [to_dbu [expr {$center - 0.6}]]
            set cx2 [to_dbu [expr {$center + 0.6}]]
            set landed 0
            foreach box [dict get $shapes $net_name] {
                lassign $box bx1 by1 bx2 by2 is_via
                if {$is_via && $bx1 < $cx2 && $cx1 < $bx2 && $by1 < $strap_high && $strap_low < $by2} {
                    set landed 1
                    break
                }
            }
            if {$landed} { lappend joins $center }
        }
        if {$anchored && ![llength $joins]} continue
        odb::dbSBox_create $swire $strap_layer $px1 $strap_low $px2 $strap_high STRIPE
        # A stack pad of its own net that the strap's edge cuts, or that lies just beyond
        # it, is joined to the strap by a tab at least 0.04 um high, the M8 minimum step.
        foreach box [dict get $shapes $net_name] {
            lassign $box bx1 by1 bx2 by2 is_via
            if {!$is_via || $bx2 <= $px1 || $bx1 >= $px2} continue
            if {$by2 > $strap_high && $by1 < $strap_high + $gap} {
                odb::dbSBox_create $swire $strap_layer $bx1 $strap_high $bx2 [expr {max($by2, $strap_high + 40)}] STRIPE
            } elseif {$by1 < $strap_low && $by2 > $strap_low - $gap} {
                odb::dbSBox_create $swire $strap_layer $bx1 [expr {min($by1, $strap_low - 40)}] $bx2 $strap_low STRIPE
            }
        }
        dict lappend shapes $net_name [list $px1 $strap_low $px2 $strap_high 0]
        incr laid
    }
    return $laid
}

set core_box [$block getCoreArea]
set core_x2 [expr {[$core_box xMax] / double($dbu)}]
set core_y2 [expr {[$core_box yMax] / double($dbu)}]
set macro_margin 1.6
set blocked [list $keepout]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blocked [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}
set cluster_west [expr {$west_column_end - $file_width - 20.5}]
lappend blocked [list $cluster_west 0.0 $core_x2 $cluster_top]

# BRIDGES ALONG THE HISTORY ROWS
# pdngen keeps each history macro's M8 straps over the macro, so a bank with no bump of a
# net above it was fed only through the M9 straps from the rows beyond it. Every strap is
# therefore carried across the channels and the gaps between abutting banks, and east of
# the last bank across the bumps there, on a strap 0.4 um wide that is centred on a rail
# of its own net. It overlaps the banks' straps by only 0.3 um, since a run of 1.8 um beside
# a wide strap of the other net needs 0.5 um of M8 spacing. Its width is trimmed where an
# edge would leave a step of less than 0.04 um against the wider strap (M8 MINSTEP).
set history_end [expr {$history_row_end + 13.5}]
set joint 0.3
set bridges 0
foreach net_name {VDD VSS} {
    set lines {}
    foreach box [dict get $shapes $net_name] {
        lassign $box bx1 by1 bx2 by2 is_via
        if {$is_via || $by2 - $by1 != [to_dbu 0.6]} continue
        dict lappend lines [expr {($by1 + $by2) / 2}] [list $bx1 $bx2]
    }
    set parity [expr {$net_name eq "VDD" ? 0.27 : 0.0}]
    dict for {center pieces} $lines {
        set c [expr {$center / double($dbu)}]
        set rail [expr {0.54 * round(($c - $parity) / 0.54) + $parity}]
        set half 0.0
        foreach candidate {0.2 0.18 0.16 0.14 0.12} {
            set top [expr {abs($rail + $candidate - $c - 0.3)}]
            set bottom [expr {abs($rail - $candidate - $c + 0.3)}]
            if {($top < 0.001 || $top >= 0.04) && ($bottom < 0.001 || $bottom >= 0.04) && $rail + $candidate - $c + 0.3 >= 0.1 && $c + 0.3 - $rail + $candidate >= 0.1} {
                set half $candidate
                break
            }
        }
        if {$half == 0.0} continue
        set pieces [lsort -integer -index 0 $pieces]
        set spans {}
        for {set i 1} {$i < [llength $pieces]} {incr i} {
            set west_end [lindex $pieces [expr {$i - 1}] 1]
            set east_start [lindex $pieces $i 0]
            if {$east_start > $west_end} { lappend spans [list [expr {$west_end / double($dbu) - $joint}] [expr {$east_start / double($dbu) + $joint}]] }
        }
        set last_end [expr {[lindex $pieces end 1] / double($dbu)}]
        if {$last_end < $history_end} { lappend spans [list [expr {$last_end - $joint}] $history_end] }
        foreach span $spans {
            incr bridges [lay_strap $net_name $rail [expr {2 * $half}] {*}$span 0]
        }
    }
}

set row_straps 0
for {set row 1} {$row * 0.27 < $core_y2 - 0.27} {incr row} {
    switch [expr {$row % 8}] {
        0 { set net_name VSS }
        3 { set net_name VDD }
        default { continue }
    }
    set y [expr {$row * 0.27}]
    set cuts {}
    foreach box $blocked {
        lassign $box x1 y1 x2 y2
        if {$y1 - $macro_margin < $y + 0.2 && $y - 0.2 < $y2 + $macro_margin} {
            lappend cuts [list [expr {$x1 - $macro_margin}] [expr {$x2 + $macro_margin}]]
        }
    }
    set start 0.0
    foreach cut [lsort -real -index 0 $cuts] {
        lassign $cut x1 x2
        if {$x1 > $start} { incr row_straps [lay_strap $net_name $y 0.4 $start $x1] }
        set start [expr {max($start, $x2)}]
    }
    if {$core_x2 > $start} { incr row_straps [lay_strap $net_name $y 0.4 $start $core_x2] }
}

# Over the register files the straps lie on rails of their own net that come within
# 0.16 um of a supply pin row of that net, so that the pin's stack lands in the strap, and
# at least 0.5 um apart.
set lines {}
foreach inst $register_files {
    if {[lindex [$inst getOrigin] 0] < [to_dbu $east_column]} continue
    set origin_y [expr {[lindex [$inst getOrigin] 1] / double($dbu)}]
    foreach {net_name first parity} {VSS 0.096 0 VDD 0.864 1} {
        for {set y [expr {$origin_y + $first}]} {$y < $origin_y + $file_height} {set y [expr {$y + 1.536}]} {
            set rail [expr {0.54 * round(($y - 0.27 * $parity) / 0.54) + 0.27 * $parity}]
            if {abs($rail - $y) <= 0.16} { lappend lines [list $rail $net_name] }
        }
    }
}
# The cluster's VSS current leaves west to the nearest VSS bumps, 20 to 35 um away, while the
# VDD bumps stand right above it. From the west edge of the cluster area to the east edge every
# VSS rail therefore gets a strap, unless a VDD line crosses its rail, which more than doubles
# the VSS metal along that path. The strap lines above stay over the east column, where they
# reach the VDD straps on both sides of it, and every second VDD line stays over the west
# column, where the pins of the other lines reach M9 through their own stacks.
set east_span [list [expr {$east_column - 2.0}] $core_x2]
set west_span [list [expr {$west_column_end - $file_width - 0.5}] [expr {$west_column_end + 0.5}]]
set cluster_straps 0
set previous -1.0
set vdd_lines 0
foreach line [lsort -real -index 0 -unique $lines] {
    lassign $line y net_name
    if {$y - $previous < 0.5 || $y < 0.3} continue
    incr cluster_straps [lay_strap $net_name $y 0.4 {*}$east_span]
    if {$net_name eq "VDD" && [incr vdd_lines] % 2 == 1} {
        incr cluster_straps [lay_strap VDD $y 0.4 {*}$west_span]
    }
    set previous $y
}
for {set y 0.54} {$y < $cluster_top - 0.3} {set y [expr {$y + 0.54}]} {
    incr cluster_straps [lay_strap VSS $y 0.4 $cluster_west $core_x2]
}

# STACKS ALONG THE MACRO PINS
# pdngen joins each macro supply pin with one single-cut stack a strap, about 40 ohm from
# M4 to M8, which alone left 12 mV under a history bank. Copies of each stack up to M8 are
# added along the pin, 1.92 um apart over the history banks and 0.96 um over the other
# macros, wherever an M8 strap of the pin's net lies above and no shape of the other net
# is near. The steps keep every copy on the M5 and M7 tracks.
set stack_copies 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $macro_masters} continue
    set step [expr {$master eq "fakeram_256x64" ? 1.92 : 0.96}]
    set box [$inst getBBox]
    set mx1 [expr {[$box xMin] + [to_dbu 0.3]}]
    set mx2 [expr {[$box xMax] - [to_dbu 0.3]}]
    set parts {}
    set straps {}
    set bases {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox xMax] < [$box xMin] || [$sbox xMin] > [$box xMax] || [$sbox yMax] < [$box yMin] || [$sbox yMin] > [$box yMax]} continue
                set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
                set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
                if {[$sbox isVia]} {
                    set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
                    set bottom [[$via getBottomLayer] getName]
                    if {$bottom eq "M4"} { lappend bases [list $net_name $swire $x $y] }
                    if {$bottom in {M4 M5 M6 M7}} { lappend parts [list $net_name via $via $x $y [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] }
                } else {
                    set layer [$sbox getTechLayer]
                    if {[$layer getName] ni {M5 M6 M7 M8}} continue
                    if {[$layer getName] eq "M8" && [$sbox getWireShapeType] ne "DRCFILL"} {
                        lappend straps [list $net_name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                        continue
                    }
                    lappend parts [list $net_name wire $layer $x $y [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                }
            }
        }
    }
    set taken {}
    foreach base $bases { lappend taken [list [lindex $base 2] [lindex $base 3]] }
    foreach base $bases {
        lassign $base net_name swire bx by
        set stack {}
        foreach part $parts {
            lassign $part part_net kind object x y
            if {$part_net eq $net_name && abs($x - $bx) <= 60 && abs($y - $by) <= 60} { lappend stack $part }
        }
        for {set k -8} {$k <= 8} {incr k} {
            if {$k == 0} continue
            set dx [to_dbu [expr {$k * $step}]]
            set x [expr {$bx + $dx}]
            if {$x < $mx1 || $x > $mx2} continue
            set clear 1
            foreach spot $taken {
                if {abs([lindex $spot 0] - $x) < [to_dbu 0.5] && abs([lindex $spot 1] - $by) < [to_dbu 0.3]} { set clear 0; break }
            }
            if {!$clear} continue
            set landed 0
            foreach strap $straps {
                lassign $strap strap_net sx1 sy1 sx2 sy2
                if {$sx1 <= $x - 100 && $x + 100 <= $sx2 && $sy1 <= $by - 20 && $by + 20 <= $sy2} {
                    if {$strap_net eq $net_name} { set landed 1 } else { set clear 0 }
                } elseif {$strap_net ne $net_name && $sx1 < $x + 200 && $x - 200 < $sx2 && $sy1 < $by + 200 && $by - 200 < $sy2} {
                    set clear 0
                }
            }
            if {!$landed || !$clear} continue
            foreach part $parts {
                lassign $part part_net kind object px py
                if {$part_net ne $net_name && abs($px - $x) < 250 && abs($py - $by) < 250} { set clear 0; break }
            }
            if {!$clear} continue
            foreach part $stack {
                lassign $part part_net kind object px py x1 y1 x2 y2
                if {$kind eq "via"} {
                    odb::dbSBox_create $swire $object [expr {$px + $dx}] $py STRIPE
                } else {
                    odb::dbSBox_create $swire $object [expr {$x1 + $dx}] $y1 [expr {$x2 + $dx}] $y2 DRCFILL
                }
            }
            lappend taken [list $x $by]
            incr stack_copies
        }
    }
}

puts "pdn: $row_straps M8 straps over the rows, $bridges bridges along the history rows, $cluster_straps over the cluster, $stack_copies added pin stacks"
