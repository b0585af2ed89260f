============================================
r03: CI run and placement from a clean clone
============================================

The committed tree at 644d244 was cloned into an empty folder and run as CI runs it (``.ci/run`` with an empty HOME), then taken on to detailed placement with ``make place-report`` on 8 threads.
After 644d244 the RTL changed in control logic only (a reset on the TIE store's drain descriptor, an if in place of a conditional enum assignment, and the APB slave's reset handling), which this run does not include.
The layout picture is ``r03_place.png``.

CI
==

``.ci/run`` ended with ``3 passed, 0 failed`` after 18 minutes:

===================================================================  ==========
step                                                                 result
===================================================================  ==========
reference model tests                                                56 passed
sign-off lock, design, bench (8 runs) and mutants                    PARTIAL, 4 checks passed
flow to global placement, check_place, floorplan and scan targets    passed
sign-off early checks on the placed database                         PARTIAL: lock, placement, sdc, constrained, exceptions passed
===================================================================  ==========

Lines from the floorplan and scan check::

    PASS macros: 12 macros in one south row, A(k) and the west TIE stack MY, the rest R0
    PASS keepouts: no row or blockage gap within 1.5 um of a macro, channels (6.0, 10.0) um, backs 3.0 um
    PASS utilization: synthesized 52.9%, placed 52.7% of the free core 12593 um2, outline 231.9 x 145.0 um
    PASS pins: 324 signal pins on their planned edges
    PASS layers: signals M1 to M7, supply pins on M9, mesh on M8 and M9
    PASS chains: 16 chains of 409 to 410 flops, 6552 flops

Placement
=========

``make place-report``::

    instances 52394 (standard cells without taps 47243, macros 12)
    standard cell area 6640.4 um2, macro area 14044.8 um2, core 32017.9 um2
    utilization 64.6% of the core, 36.9% of the core less macros

=========  ===================  ================  ===================
clock      setup WNS at SS      setup TNS at SS   violating endpoints
=========  ===================  ================  ===================
clk_in     -4.0 ps              -6.1 ps           3
clk_div2   +621.1 ps            0                 0
clk_div4   +1.0 ps              0                 0
pclk       +2,139.1 ps          0                 0
=========  ===================  ================  ===================

SLVT cells are 5,449 of the 47,243 standard cells (11.5%), counted on the placed database.
Clocks are ideal, so the hold figures at FF (366 clk_div2 endpoints down to -3.9 ps) wait for the clock tree and hold repair.

The worst clk_in path is the same as in r02: from ``u_frontend.edge_num[16]`` through the first two trial subtractions of the division in compaction (two ripples of MAJ cells) into ``u_compact.remainder3[26]``, 843.4 ps against 839.4 ps required.
The worst clk_div4 path is the clk_in to clk_div4 transfer from ``u_axis_out.want_word`` to ``u_tie_store.next_issue`` (an equality compare and an increment), which has one clk_in period less clk_div4's 106.7 ps of uncertainty.
Both lie well inside the 5% target, so the RTL was not changed for them.

Not checked in this run: clock trees, routing, hold after the tree, parasitics, the power grid's drop.
