# scan flops
# SDFH has only QN, like the DFFHQN flops that synthesis leaves, so each flop keeps its D, CLK and QN nets.
# The reset synchronisers are DFFASRHQN and have no scan twin; they stay as they are.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
    utl::error FLW 901 "scan_replace: the block has no scan_en port"
}
set scan_enable_net [$scan_enable getNet]
if {$scan_enable_net eq "NULL"} {
    set scan_enable_net [odb::dbNet_create $block scan_en]
    $scan_enable connect $scan_enable_net
}

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> size vt]} {
        lappend flops [list $inst $size $vt]
    }
}

set replaced 0
foreach flop $flops {
    lassign $flop inst size vt
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        utl::error FLW 902 "scan_replace: no SDFHx${size}_ASAP7_75t_$vt for [$inst getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable_net
    incr replaced
}

set kept [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
utl::info FLW 903 "scan_replace: $replaced flops now SDFH, $kept flops without scan (reset synchronisers)"
