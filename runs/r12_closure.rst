==============================================================================
r12: closure run with the pinned outline, scan_en free and the new SRAM clocks
==============================================================================

Commit 8827ed1 was cloned into an empty folder and built with ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record``.
It was the first run of the pinned outline and of the flow's SDC with scan_en free (commit 03c541c).
The run was stopped in detailed routing, after the clock tree, once the tree change of commit d4790e2 had been judged on this run's own placement (below); the clone took that commit, and ``make signoff`` redid the stages from the clock tree on, keeping synthesis, floorplan and placement, whose inputs had not changed.
Sign-off of this run gave SIGNOFF FAIL with 25 checks passed; r13 is its routed database through the ECO stage of commit 7e66725.

Flow
====

==================================  ==========  ===============
stage                               time (s)    peak memory
==================================  ==========  ===============
synthesis                           324         0.6 GB
floorplan, macros, taps and grid    123         0.8 GB
global placement and scan chains    382         1.4 GB
repair and detailed placement       401         1.0 GB
clock tree and setup repair         346         1.5 GB
hold sessions (4)                   356         0.8 GB
global route and repair             629         2.2 GB
detailed route and fill             4,280       19.8 GB
ECO sessions (4) and swaps          419         1.7 GB
final report and GDS                328         2.3 GB
==================================  ==========  ===============

The outline came out 233.226 x 145.800 um (34,004 um2), as pinned.
Placement repair built scan_en into a buffer tree of 8 levels with at most 62 loads a net (r10: one net of 6,607 SE pins).

Clock tree
==========

In r10 the clk_div2 SRAMs were clocked up to 21 ps after the clk_div2 mean (extracted, SS), which put 3 of the clock report's 14 crossing groups over 20 ps.
Two causes were read off this run's first tree (commit 8827ed1), at SS with the placement estimate:

- Each SRAM clock pin (25 fF, as much as some 40 register clock pins) hung on the nearest leaf net and slowed that leaf's buffer.
  A buffer of its own, a BUFx12, still took 37.6 ps to the SRAM against 31.5 ps to its neighbours' registers, with a 33 ps slew.
- The root pads add 19 ps each, so the family's means ended up to half a pad apart: 372.0, 381.0 and 380.3 ps for clk_in, clk_div2 and clk_div4.

Commit d4790e2 gives each SRAM a tree buffer of its own, fed from the input net of its nearest leaf buffer and sized to clock it nearest to that leaf's registers, and after the pads slows the earlier trees' root cells from SLVT to LVT while that brings their mean nearer the latest.
It was judged on this run's placement with the clock tree and hold sessions at 4 threads, and then built by the run at 8 threads with the same result.

=======================================  ============================  ============================
figure (4_cts, placement estimate, SS)   8827ed1                       d4790e2
=======================================  ============================  ============================
SRAM clock from its leaf's registers     +7.7 to +10.1 ps (BUFx12)     -0.1 to +2.5 ps
SRAM buffer sizes                        BUFx12 on the leaf net        11 BUFx16f, 1 BUFx24
means of clk_in, clk_div2, clk_div4      372.0, 381.0, 380.3 ps        382.0, 381.4, 380.5 ps
cells trimmed                            none                          clk_in_root to LVT (+10 ps)
clock report: worst crossing group       13.7 ps apart                 11.9 ps apart
hold buffers                             4,663                         4,318
=======================================  ============================  ============================

Extracted, the clock report of the final database passes all five items at both corners (means of clk_in, clk_div2 and clk_div4):

=================  ===========================  ===========================
item               SS                           FF
=================  ===========================  ===========================
means (ps)         331.1, 333.0, 332.5          228.4, 228.9, 229.4
insertion          345.7 ps                     244.0 ps
skew               32.2 ps (clk_in)             25.2 ps (clk_div2)
crossing pairs     within 29.3 ps of 9,653      within 18.6 ps
crossing groups    0 of 14 over, worst 10.5 ps  0 of 14 over, worst 9.8 ps
port registers     within 9.6 ps                within 7.3 ps
=================  ===========================  ===========================

The r10 figures were 3 of 14 groups over at SS, means 28.8 ps apart in the worst, and SRAMs up to 21 ps after the clk_div2 mean.

Route
=====

Global route had no overflow (M2 33.9%, M3 23.6%, M4 18.0%, M6 18.4%) with 422,689 um of wire, and its setup repair took 115 endpoints from -25.8 ps to +3.8 ps.
Detailed routing ended after 7 iterations with 0 violations (15,588, 1,886, 1,250, 21, 1, 1, 0) and 336,666 um of wire, in 70 minutes.

Sign-off
========

Sign-off gave SIGNOFF FAIL: 25 checks passed, slack and goals failed and electrical was open.

=====================  ===================================================================================
figure                 value
=====================  ===================================================================================
die                    233.226 x 145.800 um, 34,004 um2, aspect 1.600: goals pass, and fail only on their pending row
setup, func            +16.2 ps at SS, +146.9 ps at TT, +198.7 ps at FF
hold, func             -2.7 ps at SS, -2.5 ps at TT, -5.2 ps at FF, all on scan_in[2] to u_packer.desc_count[2] (SI)
hold, shift            -2.4 ps at SS, -2.2 ps at TT, -5.2 ps at FF, the same path
electrical             8 pins at SS over 320 ps, 323.8 to 333.2 ps: four buffers and the SI pin on the output of u_edge_store.read_index_ready[1], a NOR2 and a buffer
clocks                 19 of 19 items
power, IR drop         92.4 mW at SS, 1.47% (9.25 mV) on VDD and 1.48% on VSS
routing, drc, lvs      pass: 6 of 6, 3 of 3 and 7 of 7 items
=====================  ===================================================================================

The project's own checks after sign-off passed: the clock report and crossing summary, the SLVT share (6,438 of 54,018 standard cells, 11.9%), outline and utilization (56.5% of the free core), the four-state simulation of the final netlist and the RTL, and the scan shift of all 16 chains.

The hold misses are scan_in ports into the first flops of two chains.
The port's minimum input delay counts from a clk_in register at 213.5 ps (FF), the first flop is clocked by clk_div2 at 253.8 ps, and the scan input buffer reaches it over a wire of 24.7 ps.
The hold sessions before routing had left these paths within the 10 ps margin, and the route took the rest.
The transition misses are a weak flop (SDFHx1) driving four buffers and a scan input, and two other weak drivers.
Both are mended in the ECO stage of commit 7e66725, and r13 is this run's routed database through it.
