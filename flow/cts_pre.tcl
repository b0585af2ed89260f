# clock wire estimate
# The platform's clock wire is 51 ohm/um, while the tree is routed on M5 at 19, so the stock estimate
# builds a slower and deeper tree than the routed one needs.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set trunk_master [$db findMaster $::env(CTS_BUF_LIST)]

proc clock_cell {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 930 "cts_pre: [llength $found] instances match $pattern"
    }
    return [lindex $found 0]
}

proc place_clock_cell {inst x y} {
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# root at the band's centre
# The root sits halfway up the logic band above the macro row, in the middle of the die, where the
# clk_in root buffer, both divider gates and the APB clock mux stand side by side.
set core [$block getCoreArea]
set band_bottom [$core yMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax])}]
    }
}
set root_x [expr {([$core xMin] + [$core xMax]) / 2}]
set root_y [expr {($band_bottom + [$core yMax]) / 2}]

set gate_div2 [clock_cell u_clkgen?u_gate_div2?u_cell]
set gate_div4 [clock_cell u_clkgen?u_gate_div4?u_cell]
set pclk_mux [clock_cell u_clkgen?u_pclk_mux?u_cell]
place_clock_cell $gate_div2 [expr {$root_x - 3 * $micron}] $root_y
place_clock_cell $gate_div4 [expr {$root_x + 3 * $micron}] $root_y
place_clock_cell $pclk_mux $root_x [expr {$root_y + 2 * $micron}]

# clk_in root buffer
# Every clk_in sink but the gates and the mux moves to the root buffer's output, which gets the
# tree of its own.
set port_net [$block findNet clk_in]
set root_buffer [odb::dbInst_create $block $trunk_master clk_in_root]
place_clock_cell $root_buffer $root_x [expr {$root_y - 2 * $micron}]
set root_net [odb::dbNet_create $block clk_in_trunk_end]
set leaf_net [odb::dbNet_create $block clk_in_leaves]
$root_net setSigType CLOCK
$leaf_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    $iterm disconnect
    if {$inst eq $gate_div2 || $inst eq $gate_div4 || $inst eq $pclk_mux} {
        $iterm connect $root_net
    } else {
        $iterm connect $leaf_net
    }
}
[$root_buffer findITerm A] connect $root_net
[$root_buffer findITerm Y] connect $leaf_net

# trunk from the clk_in pin
# Buffers stand at most 50 um apart along an L from the north-east pin, west then south, and the
# last one drives the root net.
set pin_box [[$port_net getBTerms] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {min(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMax] - 2 * $micron)}]
set pin_x [expr {min($pin_x, [$core xMax] - 2 * $micron)}]
set run_x [expr {$pin_x - $root_x}]
set run_y [expr {$pin_y - $root_y}]
set trunk_length [expr {abs($run_x) + abs($run_y)}]
set trunk_count [expr {int(ceil(double($trunk_length) / (50 * $micron)))}]
set net $port_net
for {set index 0} {$index < $trunk_count} {incr index} {
    set along [expr {double($trunk_length) * $index / $trunk_count}]
    if {$along <= abs($run_x)} {
        set x [expr {$pin_x - $along * ($run_x >= 0 ? 1 : -1)}]
        set y $pin_y
    } else {
        set x $root_x
        set y [expr {$pin_y - ($along - abs($run_x)) * ($run_y >= 0 ? 1 : -1)}]
    }
    set buffer [odb::dbInst_create $block $trunk_master clk_in_trunk_$index]
    place_clock_cell $buffer $x $y
    [$buffer findITerm A] connect $net
    if {$index == $trunk_count - 1} {
        set net $root_net
    } else {
        set net [odb::dbNet_create $block clk_in_trunk_net_$index]
        $net setSigType CLOCK
    }
    [$buffer findITerm Y] connect $net
}
global_connect
utl::info FLW 931 "cts_pre: trunk of $trunk_count buffers over [expr {double($trunk_length) / $micron}] um to the root at ([expr {double($root_x) / $micron}], [expr {double($root_y) / $micron}]) um"

# macro clock pins
# The tree builder puts the SRAMs on a macro tree of their own, clocked well ahead of their registers,
# so their clock pins are taken off here and put on the register tree by the post-tree script.
set ::macro_clock_nets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm clk]
    dict set ::macro_clock_nets [$inst getName] [[$iterm getNet] getName]
    $iterm disconnect
}
utl::info FLW 920 "cts_pre: [dict size $::macro_clock_nets] macro clock pins taken off the clock nets"

# divided clocks
# The tree builder's latency balancing looks for clk_in paths at every sink and finds none behind a
# generated clock, so it delays the divider gates by a whole register tree. The divided clocks are
# deleted for the tree and come back when the post-tree script reads the constraints again.
delete_generated_clock [get_clocks {clk_div2 clk_div4}]

# trees below the root
# Only the root's four nets get trees, so the trunk is not buffered again.
set ::clock_root_nets [list clk_in_leaves [[$gate_div2 findITerm GCLK] getNet] \
    [[$gate_div4 findITerm GCLK] getNet] [[$pclk_mux findITerm Y] getNet]]
set tree_nets {}
foreach net $::clock_root_nets {
    if {$net ne "clk_in_leaves"} {
        set net [$net getName]
    }
    lappend tree_nets $net
}
set ::clock_root_nets $tree_nets
# The builder's obstruction-aware mode moves branch buffers that fall over a macro back towards the root,
# up to 90 um from leaves in the channels between the SRAMs (clk_div4 leaves 110 ps late over the TIE
# store). Without it, legalization puts them into the nearest channel row.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -no_obstruction_aware \
    -buf_list $::env(CTS_BUF_LIST) -clk_nets $tree_nets]
