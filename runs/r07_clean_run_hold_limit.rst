=====================================================
r07: clean run of the frozen RTL, stopped at the tree
=====================================================

Commit 9dcbbcc (the frozen RTL, chains inside one clock domain, the trunk and root balancing) was cloned into an empty folder and started with ``make signoff`` on 8 threads.
It placed the design and built the trees, and then stopped in hold repair with both corners loaded.
The layout picture of the placement is ``r07_place.png``, written by ``make place-report``.

Placement
=========

``make place-report`` on the placed database, with ideal clocks::

    instances 53520 (standard cells without taps 48349, macros 12)
    standard cell area 6782.8 um2, macro area 14044.8 um2, core 32385.6 um2
    utilization 64.3% of the core, 37.0% of the core less macros

Every clock met setup at SS, with clk_in at +2.5 ps, clk_div2 at +308.2 ps, clk_div4 at +262.4 ps and pclk at +2,213.7 ps.
The division paths of u_compact and u_interp and the TIE store's miss check no longer lead (r05 had -4.4 ps on clk_in and -16.2 ps on clk_div4).
The 6,606 scan flops sit in 7 clk_in chains of 434 or 435 flops, 6 clk_div2 chains of 389 or 390, 2 clk_div4 chains of 461 or 462 and one pclk chain of 307.
Synthesis took 247 s, global placement with the chains 403 s and detailed placement with its repair 410 s.

Tree and hold
=============

The trunk had three buffers over 137.4 um to a root at (116.6, 114.9) um.
The mean arrivals at SS went from 357.3, 343.5 and 323.3 ps (clk_in, clk_div2, clk_div4) to 357.3, 362.3 and 362.3 ps after two rounds of root pads.
Setup after the tree had 213 failing endpoints at -36.1 ps, all met after repair.

Hold repair with both corners loaded then found 6,345 endpoints, inserted 10,951 buffers and stopped::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 10951 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

This is the fault that r06 traced to the slow corner's latency up to the divider gates being used at the fast corner.
Hold is now repaired with the fast corner alone (commit 7c85e4e), and the next clean run (r08) uses that.

Not reached: global and detailed routing, GDS, sign-off and the project's checks on the final layout.
