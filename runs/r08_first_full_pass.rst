=========================================================
r08: first full pass, clean checkout to GDS and sign-off
=========================================================

Commit 769a377 (the frozen RTL, the trunk and root balancing, hold repair with the fast corner alone) was cloned into an empty folder and built with ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record``.
The run reached GDS and ran the sign-off command and the project's own checks.
During the run the clone took commits up to 722b850, which changed only the checks' scripts and documents, none of them an input of a flow stage.
Sign-off could not read the final netlist, because the trunk, root and pad nets carried the names of their buffers, so the final stage now renames such nets (commit 045c8bf).
``make signoff`` was then run again in the same folder at commit 3520bb1, which redid only the final stage and the checks.
The layout picture (signal layers M2 to M7) is ``r08_final.png``, written by ``make layout-picture``.

Flow
====

=================================  ==========  ===============
stage                              time (s)    peak memory
=================================  ==========  ===============
synthesis                          315         0.6 GB
floorplan, macros, taps and grid   121         0.8 GB
global placement and scan chains   338         1.4 GB
repair and detailed placement      346         1.0 GB
clock tree and setup repair        185         1.5 GB
hold repair at FF                  133         0.9 GB
global route and repair            585         2.3 GB
detailed route and fill            5,623       20.8 GB
final report and GDS               300         2.3 GB
=================================  ==========  ===============

The trunk had three buffers over 137.4 um, and two rounds of root pads brought the mean arrivals at SS (placement estimate) to 357.3, 362.3 and 362.3 ps for clk_in, clk_div2 and clk_div4.
Setup after the tree had 213 failing endpoints at -36.1 ps, all met after repair.
Hold repair with the fast corner alone found 6,158 endpoints and inserted 8,780 buffers, against 10,951 and a stop (RSZ-0060) with both corners loaded in r07.
Global route had no overflow (M2 35.3%, M3 24.4%, M4 19.0%, M6 14.1%), and its setup repair took 230 endpoints from -42.8 ps to +0.2 ps.
Detailed routing ended after 64 iterations with 2 violations, both M4 spacing at the pin edges of the TIE store's macros::

    violation type: Metal Spacing
        srcs: inst:u_tie_store.u_ram0.u_macro net:u_tie_store.u_ram1.rdata\[0\]
        bbox = (202.1320, 44.1600) - (202.1560, 44.2080) on Layer M4

Sign-off, first reading
=======================

======================  ===================================================================================
figure                  value
======================  ===================================================================================
die                     233.226 x 145.800 um, 34,004 um2 (core 228.906 x 141.480 um)
placed cells            58,361 standard cells, 7,635.5 um2, 67.4% of the core with taps and macros
wire                    332,305 um, 567,021 vias, nothing on M1, M8 or M9
router violations       2
DRC                     0 in the judged rules, on 72 of 360 windows
setup, func             -3.4 ps at SS, +135.0 ps at TT, +183.7 ps at FF
hold, func              +27.8 ps at SS, +14.2 ps at TT, -11.5 ps at FF
hold, shift             -41.5 ps at SS, -41.2 ps at TT, -44.5 ps at FF
clock latency, slew     266.0 ps (clk_div2 at SS), 55.5 ps at TT against 60 ps
======================  ===================================================================================

Placement, macros, grid, antenna, DRC, LVS, corners, clocks, electrical, sdc, constrained and exceptions passed, as did lock, design, bench, coverage, mutants and goals.
The one setup miss is the clk_div4 to clk_in transfer from ``u_tie_store.drain_count`` into ``u_axis_out.buffer[94]``, and the two FF hold misses are address inputs of ``u_edge_store.u_ram_b0``.
In ``shift`` the APB registers run on clk_in through the APB clock mux, but their tree starts at the mux and arrives about 120 ps before the clk_in tree, so 80 to 101 transfers from pclk registers into clk_in synchroniser stages and 27 or 28 APB read-data outputs miss hold.
The flow's own constraints keep pclk apart from clk_in, so no stage repaired them.
Five of the six nets that shared a buffer's name read back without parasitics, and every check that reads the final netlist (rtl, structure, crossings, equiv, gatesim, power, ir) stopped at Yosys::

    ERROR: Cannot add cell `\clk_div2_pad_0' because a signal with the same name was already created

The project's checks gave SLVT at 10.0% (5,807 of 58,361 standard cells) and 58.9% of the free core after the tree and repair, with the die equal to the outline.
The clock report on the extracted final database passed insertion (250.7 ps), skew (30.6 ps), crossing pairs (within 30.0 ps over 9,647 pairs) and port registers (6.7 ps) at SS and everything at FF, and missed one crossing group at SS (u_capture to u_packer, a 25.0 ps launch spread against 25 ps).
The placement estimate after the tree had read 455.6 ps and 119.5 ps of skew on clk_div4, from a branch buffer over the TIE store whose leaf buffers lie 50 to 90 um away, so the estimate's clock wire (M5 resistance for every route) overstates this tree.
The four-state and scan shift simulations of the final netlist did not compile, for the same names; the four-state simulation of the RTL passed.

Sign-off after the rename
=========================

At 3520bb1 the final stage renamed six nets, and sign-off then read the final netlist.
Placement, macros, grid, structure, equiv, crossings, gatesim, bench, coverage, mutants, power, ir, DRC, LVS, corners, parasitics, clocks, electrical, sdc, constrained, exceptions and goals passed, and antenna and record had nothing to judge (the kit has no antenna rules, and runs/signoff.csv was written by this run).
The verdict was SIGNOFF FAIL, because the pending list still held the rows of the checks that had not run in the first reading; those rows are now removed.
A later run limited to slack, routing, parasitics, equiv and crossings, with the pending list of a4ae4e2, passed equiv, crossings and parasitics and left slack and routing open on their pending rows (SIGNOFF PARTIAL).

=====================  ========================================================================================
figure                 value
=====================  ========================================================================================
setup, func            -8.0 ps at SS on 2 endpoints (the same clk_div4 to clk_in transfer), met at TT and FF
hold, func             met at SS and TT, -11.5 ps at FF on 3 macro address inputs
hold, shift            -68.9 / -66.8 / -69.6 ps at SS / TT / FF on 95 to 122 endpoints
output hold, shift     -12.4 / -25.4 / -35.0 ps at SS / TT / FF on 27 to 30 APB read-data ports
clock latency          317.5 ps at SS (clk_in mean 312.3 ps), clock-pin slew 55.5 ps at TT
power at SS            92.9 mW, of which 76.7 mW in the macros and 2.8 mW leakage
static IR drop         1.54% (9.7 mV), fed over the 33 pin shapes of each rail on M9
mutants, coverage      29 of 30 and 17 of 20 in control, 99.3% of lines and 98.8% of branches
=====================  ========================================================================================

With the trunk and root nets now extracted, clk_in arrives about 55 ps later than in the first reading, and the shift-mode hold misses grew from about 44 ps to about 70 ps.
The rtl check, which compares the final netlist with the RTL by proof and over random cycles, found 4 of 108 outputs (tie_tkeep[0], [2], [4] and [7]) and 693 of 6,679 registers differing.
It also lists 41 RTL registers without a partner in the netlist, among them the tie_tkeep and skid_keep bits that synthesis can merge with equal registers, and 9 netlist registers without one (u_loop.state, re-encoded).
Since the final netlist equals the synthesized one (equiv passes), the difference lies between the RTL and synthesis; the differing points were not read one by one.

The project's checks on this database:

============================  ====================================================================================
check                         result
============================  ====================================================================================
make check-final              SLVT 10.0%, die equal to the outline, 58.9% of the free core, 58,373 instances
clock report, SS              groups fail (u_capture to u_packer, 25.0 ps launch spread), the rest pass
clock report, FF              every item passes (insertion 156.4 ps, skew 19.1 ps)
four-state, final netlist     pass: 24 clk_in cycles in reset, 321 clk_div2 and 160 clk_div4 edges after it
four-state, RTL               pass
scan shift, final database    pass, all 16 chains, in 72 s
============================  ====================================================================================

The clock report's extracted arrivals are about 87 ps below sign-off's (clk_in mean 225.0 ps against 312.3 ps at SS), and the cause was not found, so its passing items are not relied on.
Seventeen bad inputs of the project's checks, the clock report's among them, failed as expected on this build's placed and tree databases with ``make check-cases``.

Next
====

- Shift hold: pad the pclk tree at the mux output to the clk_in mean, which costs nothing in ``func`` where pclk is asynchronous, and repair hold with the shift constraints as well.
- The clk_div4 branch over the TIE store, whose leaf buffers lie 50 to 90 um from their driver, and the setup miss on the clk_div4 to clk_in transfer that it causes.
- Synthesis without FSM re-encoding and register merging, for the rtl check, and the clock report's extraction against sign-off's.
- The two M4 spacing markers at the TIE store's pin edges, and the FF hold misses at the macro address inputs, by an ECO on the routed database.
