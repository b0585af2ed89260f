# clock wire estimate
# The platform's clock wire is 51 ohm/um, while the tree is routed on M5 at 19, so the stock estimate
# builds a slower and deeper tree than the routed one needs.
set_wire_rc -clock -layer M5

# macro clock pins
# The tree builder puts the SRAMs on a macro tree of their own, clocked well ahead of their registers,
# so their clock pins are taken off here and put on the register tree by the post-tree script.
set ::macro_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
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
