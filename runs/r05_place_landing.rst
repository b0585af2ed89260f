=============================
r05: placement of the landing
=============================

The tree at 148829e, whose RTL, constraints and placement flow are those of the landing, was cloned into an empty folder and run as CI runs it, then taken on to detailed placement with ``make place-report`` on 8 threads.
The layout picture is ``r05_place.png``.

CI ended with ``3 passed, 0 failed`` after 18 minutes 49 seconds, on a machine shared with a global-route run.

Placement
=========

``make place-report``::

    instances 52256 (standard cells without taps 47105, macros 12)
    standard cell area 6636.2 um2, macro area 14044.8 um2, core 32017.9 um2
    utilization 64.6% of the core, 36.9% of the core less macros

=========  ===================  ================  ===================
clock      setup WNS at SS      setup TNS at SS   violating endpoints
=========  ===================  ================  ===================
clk_in     -4.4 ps              -4.8 ps           2
clk_div2   +634.7 ps            0                 0
clk_div4   -16.2 ps             -21.0 ps          3
pclk       +2,151.0 ps          0                 0
=========  ===================  ================  ===================

The outline is a 231.9 x 145.0 um die with a 227.6 x 140.7 um core, and the synthesized cells fill 52.9% of the 12,593 um2 of free core.
SLVT cells are 5,398 of the 47,105 standard cells (11.5%).
The 16 chains hold 409 or 410 flops each, 6,552 in all.

The worst clk_in path is again the division step from the front end into ``u_compact.remainder3``.
The worst clk_div4 path is the clk_in to clk_div4 transfer from ``u_axis_out.want_word`` into ``u_tie_store.next_issue``, which has one clk_in period less clk_div4's 106.7 ps of uncertainty, so it lies far inside the 5% target of that clock (178 ps) but will need attention once the trees are in (it was -51.7 ps after the trial tree of r04).

Not checked in this run: clock trees, hold after the tree, routing, parasitics, the power grid's drop.
