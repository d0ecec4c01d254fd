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
    # A metal revision's binding (FLOW_BINDING: spare,master,cone_cell,...) names the spares that
    # it uses. A spare is listed as used when the binding names it, and free otherwise; a used
    # spare must drive a net and a free one must leave its outputs open, or the views stop. A
    # group's tie cell drives the group's inputs and is listed as a tie unless the binding uses it.
    set used [dict create]
    if {[info exists ::env(FLOW_BINDING)] && $::env(FLOW_BINDING) ne ""} {
        set channel [open $::env(FLOW_BINDING)]
        gets $channel header
        if {![string match "spare,master,cone_cell*" $header]} {
            error "handoff: $::env(FLOW_BINDING) is no binding (header '$header')"
        }
        while {[gets $channel line] >= 0} {
            if {$line eq ""} continue
            lassign [split $line ,] spare_name master cone_cell
            dict set used $spare_name $cone_cell
        }
        close $channel
        if {![dict size $used]} {
            error "handoff: $::env(FLOW_BINDING) binds no spare"
        }
    }
    set channel [open $build/handoff/drsd_spares.csv w]
    puts $channel "name,kind,state,cell,x_um,y_um,orientation,inputs,outputs"
    set counts [dict create used 0 free 0 tie 0]
    set seen_used 0
    foreach entry [lsort -dictionary -index 0 $listed] {
        lassign $entry name kind inst
        set inputs {}
        set outputs {}
        set driving 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            set net_name [expr {$net eq "NULL" ? "open" : [$net getName]}]
            if {[$iterm isInputSignal]} {
                lappend inputs "[[$iterm getMTerm] getName]=$net_name"
            } elseif {[$iterm isOutputSignal]} {
                lappend outputs "[[$iterm getMTerm] getName]=$net_name"
                if {$net ne "NULL"} { set driving 1 }
            }
        }
        if {$kind ne "spare"} {
            set state tie
        } elseif {[dict exists $used $name]} {
            set state used
            incr seen_used
            if {!$driving} { error "handoff: the binding uses $name, but its outputs are open" }
        } elseif {[regexp {^spare_g\d+_tie\d*$} $name]} {
            set state tie
        } else {
            set state free
            if {$driving} { error "handoff: $name drives a net, but no binding names it" }
        }
        dict incr counts $state
        lassign [$inst getLocation] x y
        puts $channel [join [list $name $kind $state [[$inst getMaster] getName] \
            [format %.3f [expr {$x / double($dbu)}]] [format %.3f [expr {$y / double($dbu)}]] \
            [$inst getOrient] [join $inputs " "] [join $outputs " "]] ,]
    }
    close $channel
    if {$seen_used != [dict size $used]} {
        error "handoff: the binding names [dict size $used] spares, of which $seen_used are in the database"
    }
    puts "handoff: [llength $listed] spare and revision tie cells in drsd_spares.csv\
        ([dict get $counts used] spares used, [dict get $counts free] free, [dict get $counts tie] revision tie cells)"
}
