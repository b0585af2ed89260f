source $::env(PROJECT_DIR)/flow/clock_tree.tcl

# registers on branch nets
# The tree builder can hang a register on a net that also feeds tree buffers, a level above the leaves,
# where it is clocked about a leaf buffer's delay early (r19: u_tie_store.drain_data[2] on a clk_div4
# branch, 30 ps before the rest of its crossing group, whose limit is 25 ps). Each such register moves to
# the nearest leaf net of its tree, one whose buffer feeds only sinks.
proc feeds_tree_buffers {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[$inst getMaster] getName]] &&
            [[$inst findITerm Y] getNet] ne "NULL"} {
            return 1
        }
    }
    return 0
}
set block [ord::get_db_block]
foreach root $::clock_root_nets {
    set branches {}
    set leaves {}
    foreach net [tree_leaf_nets [$block findNet $root]] {
        if {[feeds_tree_buffers $net]} {
            lappend branches $net
        } else {
            lappend leaves $net
        }
    }
    foreach net $branches {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm getIoType] ne "INPUT" || [string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            # the tree's dummy loads drive nothing and stay where the builder put them
            set drives 0
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    set drives 1
                }
            }
            if {!$drives} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            set best ""
            foreach leaf $leaves {
                lassign [[$leaf getFirstOutput] getAvgXY] found leaf_x leaf_y
                set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $leaf
                    set best_distance $distance
                }
            }
            if {$best eq ""} {
                utl::error FLW 928 "cts_post: no leaf net of $root for [$inst getName]"
            }
            $iterm disconnect
            $iterm connect $best
            utl::info FLW 927 "cts_post: [$inst getName] moved from the branch net [$net getName] to the leaf net [$best getName]"
        }
    }
}

# macros onto the register tree
# Each SRAM clock pin (25 fF, as much as some 40 register clock pins) gets a tree buffer of its own,
# fed from the input net of the leaf buffer nearest to it, so that the macro is clocked with the
# registers of that leaf. Hung on the leaf net itself, it slowed that leaf's buffer: in r10 the clk_div2
# SRAMs were clocked up to 21 ps after the clk_div2 mean (extracted, SS).
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set macro_buffer_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
set macro_index 0
set macro_buffers {}
dict for {name root_name} $::macro_clock_nets {
    set iterm [[$block findInst $name] findITerm clk]
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach net [tree_leaf_nets [$block findNet $root_name]] {
        lassign [[$net getFirstOutput] getAvgXY] found buffer_x buffer_y
        set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 921 "cts_post: no leaf net of $root_name for $name"
    }
    set leaf_buffer [[$best getFirstOutput] getInst]
    set parent [[$leaf_buffer findITerm A] getNet]
    if {$parent eq "NULL"} {
        utl::error FLW 923 "cts_post: leaf buffer [$leaf_buffer getName] of $name has no input net"
    }
    # net names differ from instance names, or the SPEF's name map leaves such nets without parasitics
    set buffer [odb::dbInst_create $block $macro_buffer_master macro_clock_buffer_$macro_index]
    set net [odb::dbNet_create $block macro_clock_net_$macro_index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    lassign [[$leaf_buffer findITerm Y] getAvgXY] found buffer_x buffer_y
    $buffer setLocation [expr {($buffer_x + $x) / 2}] [expr {($buffer_y + $y) / 2}]
    $buffer setPlacementStatus PLACED
    lappend macro_buffers [list $buffer $best $name]
    incr macro_index
    utl::info FLW 922 "cts_post: $name/clk on a buffer of its own from [$parent getName], [expr {double($best_distance) / $micron}] um from the leaf buffer [$leaf_buffer getName]"
}
global_connect

# constraints against the built tree
# The port delays refer to the mean clock arrival at the port registers once ::clock_tree_built is set.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# macro buffer sizes
# The SRAM clock pin loads its buffer more than a leaf's registers load theirs: a BUFx12 took 38 ps to an
# SRAM against 31 ps to its neighbours' registers (r12 placement, SS). Each macro buffer takes, of the
# sizes below, the one that clocks its SRAM nearest to the mean arrival at the registers of its leaf.
proc pin_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}
set macro_sizes [list $::env(CTS_BUF_LIST) BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL]
set macro_errors {}
foreach size $macro_sizes {
    set master [[ord::get_db] findMaster $size]
    if {$master eq "NULL"} {
        utl::error FLW 924 "cts_post: no master $size"
    }
    foreach entry $macro_buffers {
        [lindex $entry 0] swapMaster $master
    }
    estimate_parasitics -placement
    foreach entry $macro_buffers {
        lassign $entry buffer leaf name
        set registers [lmap pin [tree_sink_pins $leaf] { pin_arrival $pin }]
        set target [expr {[tcl::mathop::+ 0.0 {*}$registers] / [llength $registers]}]
        set arrival [pin_arrival [get_pins [string map {\\ {}} $name]/clk]]
        dict set macro_errors $name $size [expr {$arrival - $target}]
    }
}
foreach entry $macro_buffers {
    lassign $entry buffer leaf name
    set best ""
    dict for {size error} [dict get $macro_errors $name] {
        if {$best eq "" || abs($error) < abs($best_error)} {
            set best $size
            set best_error $error
        }
    }
    $buffer swapMaster [[ord::get_db] findMaster $best]
    utl::info FLW 925 [format "cts_post: %s clocked by %s, %+.1f ps from its leaf's registers (%s)" $name $best $best_error \
        [join [dict values [dict map {size error} [dict get $macro_errors $name] {format "%s %+.1f" $size $error}]] ", "]]
}
estimate_parasitics -placement

# root balancing
# The three trees of the clk_in family are built apart, so the earlier ones are padded at their roots
# with the tree's own buffer until their mean arrivals at the registers lie within half a pad of the
# latest. The means are taken at the slow corner, whose arrivals the session reports as the latest.
# all_registers -clock also returns the registers of clocks generated from the one named, so each
# register clock pin is sorted by the clocks that reach it
proc mean_clock_arrivals {} {
    set sums [dict create clk_in 0.0 clk_div2 0.0 clk_div4 0.0]
    set counts [dict create clk_in 0 clk_div2 0 clk_div4 0]
    foreach pin [all_registers -clock_pins] {
        set clocks {}
        foreach clock_object [get_property $pin clocks] {
            lappend clocks [get_full_name $clock_object]
        }
        set clock ""
        foreach name {clk_div4 clk_div2 clk_in} {
            if {[lsearch -exact $clocks $name] >= 0} {
                set clock $name
                break
            }
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$clock eq "" || ![string is double -strict $arrival]} {
            continue
        }
        dict set sums $clock [expr {[dict get $sums $clock] + $arrival}]
        dict incr counts $clock
    }
    set means {}
    dict for {clock count} $counts {
        if {$count == 0} {
            utl::error FLW 932 "cts_post: no clocked register pin of $clock"
        }
        dict set means $clock [expr {[dict get $sums $clock] / $count}]
    }
    return $means
}

set root_of [dict create clk_in [lindex $::clock_root_nets 0] clk_div2 [lindex $::clock_root_nets 1] \
    clk_div4 [lindex $::clock_root_nets 2]]

# The latest tree of the first reading is the target and is never padded, or a pad longer than twice the
# tolerance sends the trees past each other round after round (r10 first attempt: 12 rounds, 100 ps of
# extra insertion). A pad's delay is measured on the first one placed.
set means [mean_clock_arrivals]
set target [tcl::mathfunc::max {*}[dict values $means]]
set pad_step 15.0
set measured 0
for {set round 0} {$round < 12} {incr round} {
    utl::info FLW 933 "cts_post: balancing round $round, mean arrivals (ps) [dict map {clock mean} $means {format %.1f $mean}]"
    set padded {}
    dict for {clock mean} $means {
        if {$target - $mean > $pad_step / 2} {
            pad_clock_root [dict get $root_of $clock] $round
            lappend padded $clock
        }
    }
    if {![llength $padded]} {
        break
    }
    global_connect
    estimate_parasitics -placement
    set previous $means
    set means [mean_clock_arrivals]
    if {!$measured} {
        set clock [lindex $padded 0]
        set pad_step [expr {max(5.0, [dict get $means $clock] - [dict get $previous $clock])}]
        set measured 1
        utl::info FLW 934 [format "cts_post: one pad adds %.1f ps" $pad_step]
    }
}

# trim by threshold voltage
# A pad moves a tree by some 20 ps, so the means end up to half a pad apart: in r10, 8.8 ps at the
# placement estimate and 13.4 ps extracted between clk_in and clk_div2, which put two crossing groups of
# the clock report over 20 ps. The earlier trees are then slowed in finer steps: the cells from the root
# net's driver up the pad chain, and the first tree buffers below the root, go one at a time from the
# SLVT to the LVT flavour of the same footprint, each kept only if it brings the mean nearer the latest.
proc root_chain_cells {net_name} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    set cells {}
    # the first tree buffers below the root
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [string match BUF*_SL [[[$iterm getInst] getMaster] getName]]} {
            lappend cells [$iterm getInst]
        }
    }
    # the driver and the pads above it, while each drives the next alone (the clk_in trunk, which feeds
    # the whole family, stays as it is)
    set driver [[$net getFirstOutput] getInst]
    while {[string match BUF*_SL [[$driver getMaster] getName]]} {
        set cells [linsert $cells 0 $driver]
        set input [[$driver findITerm A] getNet]
        if {$input eq "NULL" || [$input getFirstOutput] eq "NULL"} {
            break
        }
        set sinks 0
        foreach iterm [$input getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
                incr sinks
            }
        }
        if {$sinks != 1} {
            break
        }
        set driver [[$input getFirstOutput] getInst]
    }
    return $cells
}

set latest [tcl::mathfunc::max {*}[dict values $means]]
set trim_tolerance 2.0
set trims 0
dict for {clock root} $root_of {
    set candidates [root_chain_cells $root]
    foreach inst $candidates {
        set gap [expr {$latest - [dict get $means $clock]}]
        if {$gap <= $trim_tolerance} {
            break
        }
        set master [$inst getMaster]
        set slower [[ord::get_db] findMaster [regsub {_SL$} [$master getName] _L]]
        if {$slower eq "NULL"} {
            continue
        }
        $inst swapMaster $slower
        estimate_parasitics -placement
        set trial [mean_clock_arrivals]
        set trial_gap [expr {$latest - [dict get $trial $clock]}]
        if {abs($trial_gap) < $gap} {
            set means $trial
            incr trims
            utl::info FLW 935 [format "cts_post: %s to %s, %s mean %.1f ps, %.1f ps before the latest" \
                [$inst getName] [$slower getName] $clock [dict get $means $clock] $trial_gap]
        } else {
            $inst swapMaster $master
        }
    }
}
estimate_parasitics -placement
set means [mean_clock_arrivals]
utl::info FLW 936 "cts_post: $trims cells trimmed, mean arrivals (ps) [dict map {clock mean} $means {format %.1f $mean}]"

# setup at both corners
# Hold follows in a session of its own with the fast corner alone (flow/hold_repair.tcl).
repair_timing_helper -setup

detailed_placement
check_placement -verbose

# cells added by repair join the supply nets
global_connect
