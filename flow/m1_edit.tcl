# Connection edits of metal revision 1 on release 1.1's final-drop DEF.
set platform $::env(FLOW_HOME)/platforms/asap7
set eco $::env(FLOW_ECO_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach master {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$master.lef
}
read_def $::env(FLOW_START_DEF)
set block [ord::get_db_block]

# CONNECTIONS
set edits 0
set channel [open $eco/edits.txt]
foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set words [split $line]
    if {[lindex $words 0] eq "net"} {
        if {[$block findNet [lindex $words 1]] ne "NULL"} { error "m1_edit: net [lindex $words 1] exists" }
        odb::dbNet_create $block [lindex $words 1]
        continue
    }
    lassign $words verb inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "m1_edit: no instance $inst_name" }
    set iterm [$inst findITerm $pin_name]
    set net [$block findNet $net_name]
    if {$iterm eq "NULL" || $net eq "NULL"} { error "m1_edit: $line" }
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    incr edits
}
close $channel
puts "m1_edit: $edits pins connected"

# WIRES OF THE NETS ROUTED AGAIN
set rerouted 0
set channel [open $eco/routes.txt]
foreach line [split [read $channel] \n] {
    if {[lindex $line 0] ne "reroute"} continue
    set net [$block findNet [lindex $line 1]]
    if {$net eq "NULL"} { error "m1_edit: no net [lindex $line 1]" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr rerouted
}
close $channel
puts "m1_edit: wires of $rerouted nets removed"
write_def $eco/patched.def
