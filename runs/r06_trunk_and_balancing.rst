======================================================
r06: own trunk, root balancing and hold after the tree
======================================================

The placed database of RTL 9cae758 (the r05 netlist, chains still stitched across clock domains) was taken through the project's own trunk and root balancing (flow/cts_pre.tcl, flow/cts_post.tcl) and through global route, on 8 threads.
Three attempts at the tree stage were stopped early, each on a cause read from its log, and the fourth ran to global route.

Trunk and root
==============

``cts_pre.tcl`` placed three BUFx12 buffers over 136.4 um from the clk_in pin to a root at (116.0, 114.5) um, the middle of the logic band, where the root buffer ``clk_in_root``, both divider gates and the APB clock mux stand together.
The tree builder then got only the four root nets, with 3,216, 2,527, 1,020 and 335 sinks (clk_in, clk_div2, clk_div4, pclk), and depths of 5 to 6, 4 to 5, 3 to 4 and 2 to 3 buffers.

===============================  ======================  =====================  =====================
mean arrival at SS (ps)          clk_in                  clk_div2               clk_div4
===============================  ======================  =====================  =====================
LVT tree, before padding         419.6                   390.7                  342.2
SLVT tree, before padding        360.4                   344.4                  299.0
SLVT tree, after three rounds    360.4                   363.4                  358.4
===============================  ======================  =====================  =====================

One BUFx12 pad at a root adds about 19 to 21 ps at SS.
The first balancing script averaged ``all_registers -clock clk_in``, which also returns the registers of the clocks generated from clk_in, so it chased its own pads; it now sorts each register clock pin by the clocks that reach it.
SLVT buffers took 60 ps off the clk_in mean and are now the tree's buffer.

Causes found
============

The flow's SDC gave scan_en 40% of the clk_in period from the mean clock arrival into some 6,500 SE pins, and the clk_in to pclk bound of one clk_in period also caught scan_en into the APB registers' SE pins::

    Startpoint: scan_en (input port clocked by clk_in)
    Endpoint: u_apb_regs.ui_q[11]$_SDFFE_PN0P_ (rising edge-triggered flip-flop clocked by pclk)
    Path Group: path delay
    -313.46   slack (VIOLATED)

scan_en and test_mode are held in ``func`` and change only at the 10 ns shift clock, so the flow's SDC now bounds them by 9,778 ps with ``set_max_delay`` and keeps hold at the launch edge.
A multicycle of 11 with a hold multiplier of 10 was tried first and put the hold check of clk_div4 captures 30 clk_in periods late (-26,564 ps), because the setup multiplier counts capture cycles.

Hold repair with both corners loaded inserted 8,336 buffers and stopped at -63.3 ps on clk_in to clk_div2 paths such as ``u_packer.stage_entries[129]`` to ``u_packer.first_entries[129]``.
Read in a session with the fast corner alone, the same path had +93.6 ps with 9 hold buffers on it.
With both corners loaded the divided clock takes the slow corner's latency up to its gate at the fast corner too, so the flow saw about 70 ps of hold that no corner has.
Hold is now repaired after the tree in a session that loads only the fast corner (flow/hold_repair.tcl), and the repairs with both corners loaded are setup-only.

Results
=======

The clock report on the tree database, placement parasitics, one corner a session:

==========================  =================================  ==========================  ==========
item                        SS                                 FF                          limit
==========================  =================================  ==========================  ==========
insertion, latest           416.6 ps (clk_div2)                300.3 ps                    420 ps
skew clk_in / div2 / div4   18.9 / 76.2 / 53.0 ps              largest 68.6 ps (div2)      80 ps
crossing pairs              10,369, largest 56.7 ps            largest 55.8 ps             80 ps
crossing groups             6 of 29 outside                    4 of 29 outside             25 / 20 ps
port registers              spread 12.3 ps                     spread 8.0 ps               25 ps
==========================  =================================  ==========================  ==========

722 of the crossing pairs were scan links between chains of different clocks, and the worst pair and group at SS were one of them.
Without them one group of 14 is outside at SS (u_tie_store to u_axis_out, a 25.5 ps launch spread) and two at FF.
The chains now stay inside one clock domain (7 clk_in, 6 clk_div2, 2 clk_div4 and 1 pclk chain).

After the tree, setup at SS had 56 failing endpoints, the worst -77.9 ps on the clk_in to clk_div4 transfer into ``u_tie_store.next_issue``.
After global route and its repair, ten endpoints were left at -98.8 ps on the same path, which the RTL now prepares from clk_div4 registers (commit 9dcbbcc).
Global route had no overflow, with M2 at 35.3% and every other layer below 26%.

Not run: detailed routing, extraction and sign-off, since the RTL and chains of this database were already replaced.
