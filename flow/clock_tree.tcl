# leaf nets of a clock tree
proc tree_leaf_nets {net} {
    set leaves {}
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            # the tree's dummy loads drive nothing
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend leaves {*}[tree_leaf_nets $output]
            }
        } else {
            incr sinks
        }
    }
    if {$sinks > 0} {
        lappend leaves $net
    }
    return $leaves
}

# register and macro clock pins below a tree net, as STA pins
proc tree_sink_pins {net} {
    set pins {}
    foreach leaf [tree_leaf_nets $net] {
        foreach iterm [$leaf getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set pin [get_pins -quiet "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"]
            if {$pin ne ""} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

# one tree buffer between a root net and its driver
# Net names differ from instance names, or the SPEF's name map leaves such nets without parasitics.
proc pad_clock_root {net_name index} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_BUF_LIST)] ${net_name}_pad_$index]
    set pad_net [odb::dbNet_create $block ${net_name}_pad_net_$index]
    $pad_net setSigType CLOCK
    $driver disconnect
    $driver connect $pad_net
    [$pad findITerm A] connect $pad_net
    [$pad findITerm Y] connect $net
    lassign [$driver getAvgXY] found x y
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
}
