source flow/setup.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc to_dbu {microns} {
    global dbu
    return [expr {round($microns * $dbu)}]
}
proc instances_of {master} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found [list [$inst getName] $inst] }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# OUTLINE AND PINS
# Both revisions start from the committed outline-and-pin DEF (die, core, rows, tracks, the
# macros' places and every pin). Only the make target that writes that file derives the outline and places the
# pins (FLOW_DERIVE_OUTLINE=1).
set derive_outline [expr {[info exists ::env(FLOW_DERIVE_OUTLINE)] && $::env(FLOW_DERIVE_OUTLINE)}]
set outline_def [expr {[info exists ::env(FLOW_OUTLINE_DEF)] ? $::env(FLOW_OUTLINE_DEF) : "flow/drsd_outline.def"}]
set keepout_size 30.0
if {$derive_outline} {
    # The core holds the final drop's standard cells at 48% of what the macros and the keep-out
    # leave, at 1.5:1. Run R07 placed the final drop's patched RTL in the first outline at
    # 11,101 um2 of standard cells, and the base of the same flow grew from 10,246 um2 placed
    # to 10,657 um2 routed (clock tree, hold buffers and repair), a ratio of 1.040. Height and
    # width snap to 2.16 um and 0.432 um, where rows, sites and the M4 and M5 pin tracks line up.
    set final_placed_area 11101.0
    set routed_to_placed 1.040
    set final_cell_area [expr {$final_placed_area * $routed_to_placed}]
    set target_utilization 0.48
    set aspect_ratio 1.5
    set macro_area 0.0
    foreach master $macro_masters {
        foreach inst [instances_of $master] {
            set shape [$inst getMaster]
            set macro_area [expr {$macro_area + [$shape getWidth] * [$shape getHeight] / double($dbu * $dbu)}]
        }
    }
    set core_area [expr {$final_cell_area / $target_utilization + $macro_area + $keepout_size ** 2}]
    set core_height [expr {2.16 * round(sqrt($core_area / $aspect_ratio) / 2.16)}]
    set core_width [expr {0.432 * round($core_area / $core_height / 0.432)}]
    puts "floorplan: macros [format %.1f $macro_area] um2, core [format %.3f $core_width] x [format %.3f $core_height] um"
    initialize_floorplan -die_area [list 0 0 $core_width $core_height] \
        -core_area [list 0 0 $core_width $core_height] -site asap7sc7p5t
    source $platform/openRoad/make_tracks.tcl
} else {
    read_def -floorplan_initialize $outline_def
    # The DEF also holds the macros' places, which the lines below set again exactly.
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
    }
    set die [$block getDieArea]
    set core_width [expr {[$die xMax] / double($dbu)}]
    set core_height [expr {[$die yMax] / double($dbu)}]
    puts "floorplan: outline from $outline_def, core [format %.3f $core_width] x [format %.3f $core_height] um"
}

# Signals and clocks stay on M2 to M7 (M1 only inside cells), supplies on M1, M2 and M9.
set_routing_layers -signal M2-M7 -clock M4-M7

# HISTORY ROWS
# Eight banks along the south edge (carriers 0 and 1) and eight along the north edge
# (carriers 2 and 3), west to east in bank order. Each pair faces its pin edges across
# a shared channel (MY then R0), and pairs abut back to back.
set history [instances_of fakeram_256x64]
set history_row_end 170.0
set history_width [expr {[[[lindex $history 0] getMaster] getWidth] / double($dbu)}]
set history_height [expr {[[[lindex $history 0] getMaster] getHeight] / double($dbu)}]
set pair_pitch [expr {$history_row_end / 4}]
set history_channel [expr {$pair_pitch - 2 * $history_width}]
set channels {}
foreach {row y} [list 0 0.0 1 [expr {$core_height - $history_height}]] {
    for {set pair 0} {$pair < 4} {incr pair} {
        set west [lindex $history [expr {8 * $row + 2 * $pair}]]
        set east [lindex $history [expr {8 * $row + 2 * $pair + 1}]]
        set x [expr {$pair * $pair_pitch}]
        place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY -exact
        place_macro -macro_name [$east getName] -location [list [expr {$x + $history_width + $history_channel}] $y] -orientation R0 -exact
        lappend channels [list [expr {$x + $history_width}] $y [expr {$x + $history_width + $history_channel}] [expr {$y + $history_height}]]
    }
}

# VERIFIER AND CELL-STATE CLUSTER
# The four register files stand in two columns flush with the south and east edges,
# west column MY and east column R0, so that every pin edge faces one channel. The DFT
# RAM tops the west column and faces the same channel.
set register_files [instances_of fakeregfile_64x64]
set dft [lindex [instances_of fakeram7_128x64] 0]
set cluster_channel 9.0
set file_width [expr {[[[lindex $register_files 0] getMaster] getWidth] / double($dbu)}]
set file_height [expr {[[[lindex $register_files 0] getMaster] getHeight] / double($dbu)}]
set dft_width [expr {[[$dft getMaster] getWidth] / double($dbu)}]
set east_column [expr {$core_width - $file_width}]
set west_column_end [expr {$east_column - $cluster_channel}]
# Each level starts on the 0.048 um M4 track pitch, so that every pin lies on a track, and
# 0.072 um or more above the one below, the M4 spacing of the macros' wide edge shapes.
set y 0.0
for {set level 0} {$level < 2} {incr level} {
    place_macro -macro_name [[lindex $register_files [expr {2 * $level}]] getName] \
        -location [list [expr {$west_column_end - $file_width}] $y] -orientation MY -exact
    place_macro -macro_name [[lindex $register_files [expr {2 * $level + 1}]] getName] \
        -location [list $east_column $y] -orientation R0 -exact
    set y [expr {0.048 * ceil(($y + $file_height + 0.072) / 0.048 - 1e-9)}]
}
set cluster_top $y
place_macro -macro_name [$dft getName] -location [list [expr {$west_column_end - $dft_width}] $cluster_top] -orientation MY -exact
lappend channels [list $west_column_end 0.0 $east_column $cluster_top]
foreach inst [concat $history $register_files [list $dft]] {
    $inst setPlacementStatus FIRM
}

# KEEP-OUT
# The monitor's corner takes no cell, wire or via on any layer.
set keepout [list [expr {$core_width - $keepout_size}] [expr {$core_height - $keepout_size}] $core_width $core_height]
lassign [lmap value $keepout {to_dbu $value}] kx1 ky1 kx2 ky2
odb::dbBlockage_create $block $kx1 $ky1 $kx2 $ky2
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    odb::dbObstruction_create $block [$tech findLayer $layer] $kx1 $ky1 $kx2 $ky2
}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $ky1 || [$box xMax] <= $kx1} continue
    set name [$row getName]
    set site [$row getSite]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set sites [expr {($kx1 - [lindex $origin 0]) / $spacing}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
}

# CHANNEL MOUTHS
# Soft blockages where the channels open onto the band keep band logic out of them,
# so that each channel holds only its pair's registers, read select and hold buffers.
set mouth_depth 3.0
foreach channel $channels {
    lassign $channel x1 y1 x2 y2
    if {$y1 == 0.0 && $x1 < $history_row_end} {
        set mouth [list $x1 [expr {$y2 - $mouth_depth}] $x2 $y2]
    } elseif {$x1 < $history_row_end} {
        set mouth [list $x1 $y1 $x2 [expr {$y1 + $mouth_depth}]]
    } else {
        set mouth [list $x1 [expr {$y2 - $mouth_depth}] $x2 $y2]
    }
    set soft [odb::dbBlockage_create $block {*}[lmap value $mouth {to_dbu $value}]]
    $soft setSoft
}

# PINS
if {$derive_outline} {
    # Ports are spread evenly over a span of one edge, in the order given.
    proc place_edge_pins {names edge layer from to} {
        global core_width core_height
        set count [llength $names]
        set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
        set index 0
        foreach name $names {
            set along [expr {$from + $index * $step}]
            set along [expr {0.012 + 0.048 * round(($along - 0.012) / 0.048)}]
            switch $edge {
                west  { set location [list 0.0 $along] }
                east  { set location [list $core_width $along] }
                south { set location [list $along 0.0] }
            }
            place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
            incr index
        }
    }
    proc port_names {patterns} {
        set names {}
        foreach pattern $patterns {
            set group [lmap port [get_ports $pattern] {get_full_name $port}]
            lappend names {*}[lsort -dictionary $group]
        }
        return $names
    }

    # Carrier ports on the west edge between the history rows, south to north in carrier
    # order, with the timestamp, clock and reset in the middle.
    set west_order [port_names {rx0_valid rx0_data* rx1_valid rx1_data* rx_time* clk rst_n rx2_valid rx2_data* rx3_valid rx3_data*}]
    place_edge_pins $west_order west M4 [expr {$history_height + 1.0}] [expr {$core_height - $history_height - 1.0}]

    # Result port, APB and interrupt on the east edge between the cluster and the keep-out.
    set east_order [port_names {rpt_valid rpt_data* rpt_ready apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr pclk presetn irq}]
    place_edge_pins $east_order east M4 [expr {$cluster_top + 1.0}] [expr {$core_height - $keepout_size - 1.0}]

    # Test ports on the south edge between the history row and the cluster.
    set south_order [port_names {scan_en test_mode scan_in* scan_out*}]
    place_edge_pins $south_order south M5 [expr {$history_row_end + 1.0}] [expr {$west_column_end - $dft_width - 1.0}]

    # The outline-and-pin DEF takes the die, rows, tracks and pins from here.
    file mkdir $build/floorplan
    write_def $build/floorplan/outline_full.def
}

# Every port needs a placed pin, from the DEF or from the lines above.
set unplaced {}
foreach port [$block getBTerms] {
    if {[$port getFirstPinPlacementStatus] in {NONE UNPLACED} || [llength [$port getBPins]] == 0} { lappend unplaced [$port getName] }
}
if {[llength $unplaced]} {
    error "floorplan: ports without a pin: [lrange $unplaced 0 9]"
}

source flow/scan.tcl

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 1.0 -halo_width_y 1.0

file mkdir $build/floorplan
source flow/pdn.tcl

write_db $build/floorplan/floorplan.odb
write_def $build/floorplan/floorplan.def
