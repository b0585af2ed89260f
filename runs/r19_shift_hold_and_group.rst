=======================================================
r19: release 2.0 to sign-off, shift hold and one group
=======================================================

r19 is a clean checkout of commit 4f74b2d with an empty build/, built without interruption by ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in 1 hour 57 minutes.
Its placement equals r17's, the detailed route took 35 minutes (violations 15,098, 1,816, 1,211, 27, 1, 1, 0), and the ECO stage's hold session routed 3 nets in 22 minutes.
Sign-off ended::

    SIGNOFF FAIL dragontail_cdr (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
        fail hold/shift/TT: -0.004838 ns (at least 0), scan_in[6] to u_apb_regs.apb_prdata[3]$_SDFF_PN0_/SI; 1 of 14611 endpoints miss
        fail hold/shift/FF: -0.005595 ns (at least 0), scan_in[6] to u_apb_regs.apb_prdata[3]$_SDFF_PN0_/SI; 5 of 14611 endpoints miss

The clone had no lock beside it, so lock did not apply; every other check passed, among them equiv, rtl, structure, crossings, constrained, clocks and electrical with the spare cells in the netlist.
The project's own checks gave ``6 passed, 2 failed``: sign-off, and the clock report's groups item at SS and FF::

    FAIL groups: 1 of 14 groups over, worst clk_div4>clk_in u_tie_store>u_axis_out with spreads 38.0 and 8.9 ps and means -0.9 ps apart, limits 25 and 20 ps

The spare-cell check passed at the final database (67 complete clusters, 2.20% of 54,703 standard cells, farthest logic cell 13.37 um from a cluster, none changed since placement), as did the final-layout check (SLVT 11.6%), the crossing pairs, both four-state simulations and the scan shift.

Causes and fixes
================

Shift hold.
The ECO stage mended hold in func at FF only, as in release 1.1, and its shift sessions read -6.4 ps at FF (6 endpoints, 64 below 5 ps) and -3.8 ps at SS: scan inputs into the first flop of a chain, scan hops and APB register inputs, which the APB ports reach with no input delay in shift.
Commit 833514c mends hold at FF and SS in func and shift, one session each, with the hold and route steps of ``flow/eco_functional.tcl``; commit 7767ef2 raises the stage's limit to 100 endpoints a session after the FF shift session of a working build found 64.
On r17's routed database in that working build the stage then added 2 buffers in func and 66 in shift at FF, routed 132 nets in 32 minutes on 6 threads, and its report sessions read hold at +5.2 ps (func, FF), +4.8 ps (shift, FF) and +16.6 ps (shift, SS), with func setup at SS at +19.1 ps.

Crossing group.
The tree builder had hung ``u_tie_store.drain_data[2]`` on ``clknet_3_2_0_clk_div4``, a net that also feeds tree buffers, so it was clocked 30 ps before the other 281 clk_div4 registers of its group; without it the group's spread is under 10 ps.
Commit 35cebaa moves every register on such a branch net to the nearest leaf net of its tree after the tree is built; on r18's tree that moves this one register.

r19's own figures: func setup +19.6 / +132.7 / +195.2 ps and func hold +14.4 / +13.1 / +5.2 ps at SS / TT / FF, 92.4 mW, IR drop 1.68%, 342,151 um of wire, 7,391 um2 of standard cells.
