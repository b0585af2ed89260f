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
# The SDC finds the APB clock mux's clk_in input by its net, which is a tree net by now, so that input
# stays disabled only through the pin that the placed database's SDC names.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup and hold at both corners
repair_timing_helper

detailed_placement
check_placement -verbose

# cells added by repair join the supply nets
global_connect
