set start_db final/drsd.odb
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
file mkdir $build/handoff
set handoff_mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]

# CONSTRAINTS OF THIS MODE
# One session a mode, since the SDC reads its mode once. The clocks are written propagated,
# as they are timed here.
write_sdc -no_timestamp $build/handoff/drsd_$handoff_mode.sdc

# ABSTRACT, NETLIST, PARASITICS, LAYOUT AND DATABASE
if {$handoff_mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $build/handoff/drsd.lef
    write_verilog $build/handoff/drsd.v
    write_def $build/handoff/drsd.def
    write_db $build/handoff/drsd.odb
    file copy -force $build/final/drsd.gds $build/handoff/drsd.gds
    file copy -force $build/final/drsd.spef $build/handoff/drsd.spef
}

# SPARE CELLS
# Every spare cell and revision tie cell of the final database, with the nets on its pins,
# for the metal-only fixes of this revision.
if {$handoff_mode eq "func"} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set listed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match spare_* $name]} {
            lappend listed [list $name spare $inst]
        } elseif {[regexp {^u_apb_regs\.u_metal_bit\d+\.u_(high|low)$} $name]} {
            lappend listed [list $name "revision tie" $inst]
        }
    }
    if {![llength [lsearch -all -index 1 $listed spare]]} {
        error "handoff: no spare cells in final/drsd.odb"
    }
    set channel [open $build/handoff/drsd_spares.csv w]
    puts $channel "name,kind,cell,x_um,y_um,orientation,inputs,outputs"
    foreach entry [lsort -dictionary -index 0 $listed] {
        lassign $entry name kind inst
        set inputs {}
        set outputs {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            set net_name [expr {$net eq "NULL" ? "open" : [$net getName]}]
            if {[$iterm isInputSignal]} {
                lappend inputs "[[$iterm getMTerm] getName]=$net_name"
            } elseif {[$iterm isOutputSignal]} {
                lappend outputs "[[$iterm getMTerm] getName]=$net_name"
            }
        }
        lassign [$inst getLocation] x y
        puts $channel [join [list $name $kind [[$inst getMaster] getName] \
            [format %.3f [expr {$x / double($dbu)}]] [format %.3f [expr {$y / double($dbu)}]] \
            [$inst getOrient] [join $inputs " "] [join $outputs " "]] ,]
    }
    close $channel
    puts "handoff: [llength $listed] spare and revision tie cells in drsd_spares.csv"
}
