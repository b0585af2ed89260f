source $::env(PROJECT_DIR)/flow/clock_tree.tcl

# macros onto the register tree
# Each SRAM clock pin joins the leaf net of its own clock whose buffer is nearest, so that the macro is
# clocked with its registers.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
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
    $iterm connect $best
    utl::info FLW 922 "cts_post: $name/clk on [$best getName], [expr {double($best_distance) / $micron}] um from its buffer"
}

# constraints against the built tree
# The port delays refer to the mean clock arrival at the port registers once ::clock_tree_built is set.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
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

# setup at both corners
# Hold follows in a session of its own with the fast corner alone (flow/hold_repair.tcl).
repair_timing_helper -setup

detailed_placement
check_placement -verbose

# cells added by repair join the supply nets
global_connect
