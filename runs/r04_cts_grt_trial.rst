=============================================
r04: trial clock tree and global route, stock
=============================================

The placed database of RTL 4f21481 was taken through ``make cts`` (the tool's own trees, BUFx12 on M5 wire settings, the SRAM clock pins hung on the register trees after the build, repair at SS and FF from the constraints read again after the tree) and through global route, on 8 threads.
The project's trunk, root placement and balancing script do not exist yet, so this run only measures how far the tool's trees are from the targets.
The reports were written one corner per session with the mode ``func``.

Clock tree
==========

=========  ====================  ===========  ====================  ===========
clock      SS arrival (ps)       SS skew      FF arrival (ps)       FF skew
=========  ====================  ===========  ====================  ===========
clk_in     401.5 to 429.6        28.1         247.6 to 271.8        24.2
clk_div2   340.2 to 507.9        167.7        211.3 to 353.0        141.7
clk_div4   384.8 to 470.4        85.7         232.3 to 303.2        70.9
pclk       146.2 to 149.7        3.5          83.0 to 85.6          2.6
=========  ====================  ===========  ====================  ===========

The 420 ps insertion limit is missed on all three clocks of the clk_in family, and the 80 ps skew limit on clk_div2 and clk_div4 (macros included).
The tool placed no trunk: the divider gates ended up 224 um of wire from the clk_in pin on average.
A first attempt with the generated clocks defined put 15 delay buffers (about 375 ps) ahead of the divider gates, so the generated clocks are deleted while the trees are built and created again after, in flow/cts_pre.tcl and flow/cts_post.tcl.

=====================================  ===================================  ====================
check                                  after the tree                       after global route
=====================================  ===================================  ====================
clk_in setup at SS, WNS / TNS          -50.7 / -3,316 ps (182 endpoints)    -79.3 / -13,751 ps
clk_div4 setup at SS, WNS              -51.7 ps                             -72.2 ps
hold at FF, worst                      -35.6 ps (clk_div2)                  -41.9 ps (clk_div2)
hold buffers added                     15,170                               not repaired
instances without fillers              68,778                               68,778
global route overflow                  not routed                           0 on every layer
=====================================  ===================================  ====================

Diagnosis
=========

Hold repair added 15,170 buffers, about 4,600 of them on scan inputs, and still left FF hold failing on scan hops between clock domains.
Three causes stand out: the divided trees are not balanced against clk_in (DR10), the flow's SDC times scan_en at 40% of 889 ps from the mean clock arrival into some 6,500 SE pins, which no tree can meet, and the chains are stitched by position only, so neighbouring flops of different domains follow each other.
The worst setup path after the tree is in ``u_interp``, a ripple of 16 MAJ cells from ``remainder`` into ``entry_data``, which needs another cut or a faster compare.
Routing is not the problem: global route has no overflow, with M2 at 36% and the higher layers below 27%.

Next
====

The trunk and the root at the band's centre, the balancing script, chains that stay in one domain, scan_en timing in the flow's SDC and the ``u_interp`` path come before detailed routing.
Detailed routing, extraction and DRC were not run.
