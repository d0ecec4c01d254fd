# SCAN FLIP-FLOPS
# Each DFFHQN becomes the SDFH of the same drive and keeps its name and nets. Scan enable
# goes to scan_en, and scan input to the flop's own output until the chains are stitched
# after global placement, so that the shift path has a real load from the start.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan: no net scan_en"
}
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "scan: no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    [$scan_inst findITerm SI] connect [dict get $nets QN]
    incr swapped
}
set left 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} { incr left }
}
puts "scan: $swapped flip-flops swapped to SDFH, $left other flip-flops left"
if {$left > 0} {
    error "scan: $left flip-flops have no scan twin"
}

# CLOCK GATES FROM SYNTHESIS
# Synthesis ties the test enable of the gates that it infers low. Scan enable opens them, so
# that their registers shift, and in capture each gate follows its own enable.
set opened 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net ne "NULL" && [$net getName] in {test_mode scan_en}} continue
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr opened
}
puts "scan: $opened inferred clock gates opened by scan_en"
