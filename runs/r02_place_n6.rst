=====================
r02: placement, N = 6
=====================

The RTL of commit 38feaf4 (CROSSINGS_PER_WORD = 6) was synthesized and placed with the flow as committed in this change, on 8 threads.
The layout picture is ``r02_place.png``.

Results
=======

``make place-report``::

    instances 51247 (standard cells without taps 46736, macros 12)
    standard cell area 6587.0 um2, macro area 14044.8 um2, core 31903.4 um2
    utilization 64.7% of the core, 36.9% of the core less macros

=========  ===================  ================  ==================
clock      setup WNS at SS      setup TNS at SS   violating endpoints
=========  ===================  ================  ==================
clk_in     -6.4 ps              -22.8 ps          12
clk_div2   +619.5 ps            0                 0
clk_div4   +29.1 ps             0                 0
pclk       +2,263.1 ps          0                 0
=========  ===================  ================  ==================

Clocks are ideal, so hold at FF (339 clk_div2 endpoints down to -3.8 ps) is not meaningful before the tree.

Worst path
==========

The worst clk_in path runs from the carried crossing's denominator in the front end through the first quotient steps of the carried slot in compaction (a ripple of MAJ cells for the trial subtraction) into ``u_compact.remainder3[2]``, 845.7 ps against 839.3 ps required.
At -6.4 ps it lies well inside the 5% target (about -45 ps), so the RTL was not changed for it.

Not checked in this run: clock trees, routing, hold, parasitics, the power grid's drop.
