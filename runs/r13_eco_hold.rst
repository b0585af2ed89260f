=========================================================================
r13: r12's route through the ECO stage with hold buffers and driver swaps
=========================================================================

The clone of r12 took commit 7e66725, which changed only the ECO stage, and ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` redid the ECO stage from r12's routed database, the final stage and sign-off; every stage up to the route kept r12's results, because their inputs had not changed.
Before sign-off the clone also took commit f0326d6, which changed only the pending list.
The layout picture (signal layers M2 to M7) is ``r13_final.png``, written by ``make layout-picture``.

ECO stage
=========

The four sessions read r12's routed database under the sign-off constraints with extracted parasitics, one corner and one mode each.

=======  ======  ================  ================
mode     corner  setup             hold
=======  ======  ================  ================
func     FF      +198.7 ps         -5.2 ps, 2 endpoints
shift    FF      +5,237.4 ps       -5.2 ps, 2 endpoints
shift    SS      +4,938.1 ps       -2.4 ps, 1 endpoint
func     SS      +16.2 ps          -2.7 ps, 1 endpoint
=======  ======  ================  ================

In the func session at SS, 13 pins lay over 98% of the 320 ps transition limit, and three drivers went from LVT to their SLVT twins: the flops ``u_edge_store.read_index_ready[1]`` and ``u_edge_store.ram_held[3][0]`` (SDFHx1) and a NOR2x1, after which no pin was over.
Setup at SS stayed at +16.2 ps, so no setup swap was made.

The hold session then found 18 endpoints at FF in func below the 5 ps margin, two of them failing, and gave them 22 BUFx2 delay buffers:

=================================================  ==========  =======  =====================
endpoint                                           slack       buffers  before routing
=================================================  ==========  =======  =====================
``u_packer.desc_count[2]`` (SI, from scan_in[2])   -5.2 ps     4        +9.7 ps
``u_packer.second_entries[23]`` (SI)               -0.7 ps     2        +10.0 ps
16 others (D or SI), +0.4 to +4.9 ps               +0.4 ps     1 each   +9.2 to +14.9 ps
=================================================  ==========  =======  =====================

The other cells stayed locked where they stood, the buffers were legalized with a total displacement of 10.3 um, and the 40 nets whose pins changed lost their wires and were routed again.
The detailed router took 42 minutes, most of it in its first two passes over the whole die: 116, 52, 51 and 0 violations.
The session took 50 minutes in all, with a peak of 20.3 GB.

After the ECO the four sessions read the routed result again:

=======  ======  ================  ================
mode     corner  setup             hold
=======  ======  ================  ================
func     FF      +197.9 ps         +5.4 ps
shift    FF      +5,236.7 ps       +1.8 ps
shift    SS      +4,939.3 ps       +6.6 ps
func     SS      +16.1 ps          +20.1 ps
=======  ======  ================  ================

Sign-off
========

Sign-off gave **SIGNOFF PASS** in func and shift at SS, TT and FF: 28 checks passed, and frozen, antenna, rebuilt, levels, faults and record had nothing to judge.

=====================  ===================================================================================
figure                 value
=====================  ===================================================================================
die                    233.226 x 145.800 um, 34,004 um2, aspect 1.600
setup, func            +16.1 ps at SS, +146.5 ps at TT, +197.9 ps at FF
hold, func             +20.1 ps at SS, +13.7 ps at TT, +5.4 ps at FF
hold, shift            +6.6 ps at SS, +4.2 ps at TT, +1.8 ps at FF
setup, shift           +4,939.3 ps at SS
electrical             13 of 13 items; worst transition 313.6 ps at SS against 320 ps
clocks                 19 of 19 items, clock-pin slew 32.3 ps at TT
power, IR drop         92.4 mW at SS, 1.47% (9.25 mV) on VDD and 1.48% (9.32 mV) on VSS
routing, drc, lvs      6 of 6, 3 of 3 and 7 of 7 items; 336,681 um of wire, 0 router violations
rtl                    108 of 108 outputs; 6,611 of 6,847 register next states proved, the rest on 64 random runs of 20,000 cycles without a difference
=====================  ===================================================================================

The timing equals the ECO stage's own sessions after the hold ECO to 0.1 ps.
The worst path of each mode, corner and check is excerpted in ``r13_worst_paths.txt`` (scripts/worst_paths.py), and the crossing pairs' summary in ``r13_crossing_skew.txt`` (``make crossing-summary``).

The project's own checks after sign-off all passed (``scripts/signoff.sh``, 7 of 7):

- clock report, extracted, at SS and FF: insertion 345.6 and 243.8 ps, skew 32.5 and 25.3 ps, crossing pairs within 29.3 and 18.7 ps, 0 of 14 crossing groups over (worst 10.5 ps apart at SS, 9.9 ps at FF), port registers within 9.6 and 7.3 ps;
- mean clock arrivals at SS 331.2, 332.8 and 332.3 ps for clk_in, clk_div2 and clk_div4 (228.5, 228.8 and 229.3 ps at FF);
- SLVT share 6,441 of 54,040 standard cells (11.9%), the die as the outline, 7,309 um2 of standard cells in 56.5% of the free core, 54,052 instances without tap, filler and decap cells;
- four-state simulation of the final netlist and of the RTL: 649 clk_in, 326 clk_div2 and 164 clk_div4 edges after reset, every divided edge in the time step of a clk_in edge from clk_in edge 2 on, 5 control outputs never unknown in 673 samples;
- scan shift: 16 of 16 chains, 6,606 flops, 630 shifts.

``make views views-check`` on the final database passed 7 of 7 items: LEF, netlist, SPEF and the SDC of both modes at SS and FF, and the late and early Liberty models, whose 542 port slacks lie within 0.0 ps of the block's with derates (largest arc shift 55.9 ps at SS and 32.8 ps at FF).

==============================  ==========  ==========
figure                          r10         r13
==============================  ==========  ==========
hold buffers before routing     4,812       4,318
hold buffers in the ECO stage   0           22
standard cells, final           54,275      54,040
SLVT share                      11.8%       11.9%
==============================  ==========  ==========

Release bars
============

With the pending list empty (commit 781ebc6), ``signoff run signoff/dragontail_cdr.toml --release --out build/signoff-release`` on the same layout gave SIGNOFF PASS with 29 checks passed.
Its record check compared 20 figures with the runs/signoff.csv of that commit, still r10's, and found each within its tolerance (setup 16.1 against 13.2 ps, hold 1.8 against 1.4 ps, die 34,004 against 33,981 um2).
The run was made again at commit 85f0eab, whose runs/signoff.csv holds r13's figures, with ``--out build/signoff-release2``: SIGNOFF PASS with 29 checks passed, the record check 20 of 20.
