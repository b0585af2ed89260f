====================
Implementation flow
====================

The block is built by OpenROAD-flow-scripts with the project's own hooks, from ``make`` in the repository root.
Each stage writes a database under ``build/flow/results`` and is redone only when the content of its inputs changes.

Stages
======

=================  ======================  =================================================================
stage              database                content
=================  ======================  =================================================================
synthesis          1_synth                 Yosys with the slang front end, mapped at SS
floorplan          2_floorplan             outline from the netlist, macros and pins, scan flops, taps, grid
spare cells        3_2_place_iop           spare-cell clusters fixed on the floorplan (see Spare cells)
placement          3_place                 global placement, scan stitching by domain, repair, legalization
clock tree         4_1_cts                 trunk, trees, SRAM clock pins, root balancing, setup repair
hold               4_2_pclk to 4_cts       APB tree balancing in shift, hold repair by mode and corner
global route       5_1_grt                 global route, setup repair
detailed route     5_route                 detailed route and filler cells
ECO                5_4_eco                 timing of the routed database by mode and corner, setup by Vt swaps, transition by Vt swaps and resizing, hold by buffers
final              6_final                 fill, report, GDS, netlist
=================  ======================  =================================================================

Spare cells
===========

The block carries clusters of spare cells from its base layers on, so that a later change can be made in the metal layers alone.
``flow/spare_cells.py`` places them on the floorplan database before global placement, as fixed (FIRM) cells, so that placement flows around them.
It finds the rows, the macros and their halo blockages by query.
The rows above the macro row's halos form the northern strip, and the row segments beside the macros form the channels: the four edge-store pair channels, the TIE store's channel and a strip 1.67 um wide along the east edge.

The strip gets staggered rows of clusters from edge to edge, at most 15 um apart, with clusters at most 30 um apart in a row and every second row offset by half that.
Each channel gets one column of clusters along its middle.
Every free site of the rows must lie within 14.5 um (x distance plus y distance) of a cluster, so that every cell legalized there lies within 15 um of one; otherwise the pitch shrinks by 0.5 um and the grid is drawn again.
In r17 the first pitch served: 67 clusters, 1,206 cells (2.4% of the standard cells after placement), with the farthest free site 13.2 um from a cluster.

A cluster holds 18 cells in three rows, about 2.4 um wide.

=========  ==========  ========  ==============================================================
name       cell        inputs    use
=========  ==========  ========  ==============================================================
dff        DFFHQNx1    low       a register, without scan
xor2       XOR2x1      low       parity, compare
aoi22      AOI22x1     low       two-way select
aoi21      AOI21x1     low       and-or logic
oai21      OAI21x1     high      or-and logic
nand2      NAND2x1     low
nor2       NOR2x1      high
and2       AND2x2      low
or2        OR2x2       high
ao21       AO21x1      low
inv1       INVx1       low       inverter, two strengths
inv3       INVx3       low
buf2       BUFx2       low       buffer, two strengths
buf4       BUFx4       low
hb2        HB2xp67     low       hold delay, 15 to 24 ps at FF
hb4        HB4xp67     low       hold delay, 29 to 38 ps at FF
tielo      TIELOx1               the low tie of the cluster
tiehi      TIEHIx1               the high tie of the cluster
=========  ==========  ========  ==============================================================

The delays of the HB cells are those of their FF Liberty tables over input slews of 5 to 20 ps and loads of 0.36 to 1.44 fF.
HB4xp67 alone mends a hold miss of about 20 ps at FF, and with HB2xp67 behind it some 45 ps.
Every spare cell is LVT, the flavor of most of the logic, so that a spare gate times like the gate it stands in for.
A metal-only change cannot swap the flavor, and SLVT would add leakage to cells that stay idle.

Every input is tied to the TIELO or TIEHI cell of its own cluster.
An input rests at the level that turns the cell's series stack off, low for the NAND-like cells and high for the NOR-like ones, which keeps leakage low.
The flop's clock and data are low, so it adds no load to a clock tree and never toggles.
Outputs stay open, and no spare cell is on a scan chain.
The cells are named ``spare_cNN_NAME`` after the cluster and the table above, and the tie nets ``spare_cNN_lo`` and ``spare_cNN_hi``.

Every spare cell and tie net is dont_touch, so that repair, resizing, hold repair and the ECO stages neither remove, resize nor use them.
odb enforces it: it refuses to connect or disconnect a pin of a dont_touch cell or net (ODB-0369, ODB-0370, ODB-0372), to destroy one (ODB-0362) and to move a FIRM cell (ODB-0359).
A metal-only ECO must therefore clear dont_touch on the spare cell and its tie net before it rewires them, and set it again after.

``scripts/check_spares.py`` counts the spare cells by kind and cluster and checks the mix of every cluster, the ties, that no spare cell can be on a scan chain, and that none was removed, moved or resized since ``3_2_place_iop``.
At global placement (CI) it judges every free site of the rows against 15 um, because cells still stand in halos and gaps there; at the final database (``make signoff``) it also judges every logic cell.

Constraints
===========

The flow's stages read ``constraints/flow.sdc``, which sources ``constraints/func.sdc`` and adds one line, and the shift hold sessions read ``constraints/shift.sdc``.
The stage reports and the ECO stage read the sign-off constraints themselves.
The other differences are made by the scripts at run time.

===============================  ================================================================================
difference                       reason
===============================  ================================================================================
APB clock mux's clk_in arc       OpenSTA keeps the arc from B1 to Y of the and-or mux live with test_mode at 0,
disabled (flow.sdc)              because the output still follows pclk, so clk_in reaches the 311 APB registers
                                 as a second clock. The placer, the tree builder and repair would time them at
                                 the clk_in period. In func the mux passes pclk alone.
generated clocks deleted         The tree builder's latency balancing finds no clk_in path behind a generated
during the tree build            clock and would delay the divider gates by a whole register tree.
                                 ``flow/cts_pre.tcl`` deletes clk_div2 and clk_div4, and ``flow/cts_post.tcl``
                                 reads the constraints again once the tree stands.
ideal clocks before the tree     The port delays refer to a register near the mean clock arrival, which exists
                                 only once the tree is built (``::clock_tree_built``).
test_mode free in the shift      OpenSTA passes no rising edge through an ICG whose SE is held at 1, so under
sessions                         shift.sdc the 3,276 clock pins of the divided domains and the SRAMs carry no
                                 clock. The shift sessions remove the case analysis on test_mode and cut its own
                                 paths, which end at the two divider gates and the APB clock mux.
SRAM hold uncertainty            The hold sessions add 20 ps of hold uncertainty at the SRAM clock pins (see Hold).
===============================  ================================================================================

With test_mode freed, the gates pass every clk_in edge as they do in shift, and the APB clock mux passes clk_in, because shift.sdc creates no pclk.
Each shift session stops with an error if any register or SRAM clock pin is left without a rising clock.

shift.sdc leaves scan_en free, so the shift sessions and sign-off time its paths to the SE pins against the port budget, and both inputs of every scan flop, including the capture cycle at the shift clock.
test_mode is static and is timed in neither mode.
A buffer added for shift is checked against func setup only by the stage report that follows and by the setup repair at global route.

Clock tree
==========

``flow/cts_pre.tcl`` places a trunk of BUFx12 buffers from the north-east clk_in pin to the root at the centre of the logic band, puts the root buffer, both divider gates and the APB clock mux there, and takes the SRAM clock pins off their nets.
The tree builder then builds four trees, one below each of the root nets ``clk_in_leaves``, ``clk_div2``, ``clk_div4`` and ``pclk_int``.
Its obstruction-aware mode is turned off, because it moved branch buffers that fell over a macro back towards the root, up to 130 um from their leaves in the channels between the SRAMs.
Legalization instead puts such a buffer into the nearest channel row.

``flow/cts_post.tcl`` then does five things, at SS with the placement estimate:

- A register that the tree builder hung on a branch net, one that also feeds tree buffers, moves to the nearest leaf net of its tree.
  Such a register is clocked about a leaf buffer's delay early: in r19 ``u_tie_store.drain_data[2]`` sat on a clk_div4 branch 30 ps before the other 281 registers of its crossing group, whose limit is 25 ps.
- Each SRAM clock pin gets a tree buffer of its own, fed from the input net of the nearest leaf buffer of its clock.
  An SRAM clock pin is 25 fF, as much as some 40 register clock pins, and hung on a leaf net it slowed that leaf's buffer: in r10 the clk_div2 SRAMs were clocked up to 21 ps after the clk_div2 mean (extracted).
  The buffer's size (BUFx12, BUFx16f or BUFx24) is the one that clocks the SRAM nearest to the mean arrival at the registers of that leaf; in r12 BUFx16f for 11 of the 12 SRAMs, which put them 0.3 to 2.5 ps from their leaf's registers, against 7.7 to 10.1 ps with a BUFx12.
- The earlier trees of the clk_in family are padded at their roots with a tree buffer until their mean arrivals lie within half a pad (19 ps) of the latest.
- The earlier trees are then slowed in finer steps: the root net's driver, the pads above it and the first tree buffers below the root go one at a time from the SLVT to the LVT flavour of the same footprint, each kept only if it brings the tree's mean nearer the latest. In r12 the clk_in root buffer took the family's means from 372.0, 381.5 and 380.6 ps to 382.0, 381.4 and 380.5 ps.
- Setup is repaired with both corners loaded.

Hold
====

Hold is repaired in sessions that load one corner and one mode each, because with both corners loaded a divided clock takes the slow corner's latency up to its gate at the fast corner too.

=========================  ======  ======  ================================================================
session                    corner  mode    work
=========================  ======  ======  ================================================================
4_2_pclk                   SS      shift   pad the APB clock mux output to the clk_in family's mean arrival
4_3_hold_func              FF      func    hold repair (flow.sdc)
4_4_hold_shift_ff          FF      shift   hold repair
4_5_hold_shift_ss          SS      shift   hold repair, written as 4_cts
=========================  ======  ======  ================================================================

In shift the APB clock mux passes clk_in, and the APB registers' small tree would reach them about 120 ps before the clk_in trees reach theirs.
The mux output is therefore padded with tree buffers until the two means agree within half a pad.
In func pclk is asynchronous to the clk_in family, so the padding costs only APB clock latency.

The hold margin of the flow is ``HOLD_SLACK_MARGIN`` in ``flow/config.mk`` (10 ps).
The SRAM clock pins carry 20 ps more hold uncertainty in these sessions, because hold at the SRAM address inputs lost up to 31.5 ps from the placement estimate to extraction in r08.

ECO
===

``flow/eco.mk`` reads the routed database under the sign-off constraints with extracted parasitics, one corner and one mode a session (``flow/eco_repair.tcl``).
The sessions load what sign-off loads, including the derates and the clock-gate views without their enable conditions.
The sessions in func and shift at FF and in shift at SS report hold and setup, and the last session mends func setup at SS.
Its repair swaps cells to their twins of another threshold voltage only, which share footprint and pins, so the routing stands as it is and no incremental route is needed.
The sessions only decide, because extract_parasitics drops the detailed router's patch wires from the database it works on, and ``flow/eco_apply.tcl`` makes the recorded swaps on the routed database as written.
The record of the stage is ``5_4_eco.txt`` in the flow's report folder, with the figures of each session before and after and every cell swapped.

Hold that the flow's margins before routing did not cover is mended after the swaps, at FF and SS in func and shift, one session each, by the hold step of ``flow/eco_functional.tcl`` with the routed database's SPEF of that corner.
Every endpoint with a hold slack below ``ECO_HOLD_MARGIN`` (5 ps) gets BUFx2 delay buffers in front of its pin, one at a time until the slack reaches the margin, at most four an endpoint and 100 endpoints a session (more stops the stage with an error).
Before its buffers, each of these sessions mends transition where the swaps fell short: the driver of every net with a pin over 98% of the 320 ps limit takes the smallest stronger cell of the same function and threshold voltage that brings every pin of the net under it, timed with the routed parasitics.
A dont_touch driver, a net that no stronger cell brings under, or a pin still over after the resizes stops the stage with an error (FLW-0977 to FLW-0979).
The fillers come out, every other cell is locked where it stands, and the new buffers and resized drivers are legalized.
The route step then takes up every net that a hold session made or changed, and the global and detailed routers route them again; the fillers then go back.
Where the detailed router stops with DRT-1231, a pin without an access point, ``flow/eco.mk`` reads the pins that the attempt's log names and runs the route step again with their nets taken up too, so that their wires go and the incremental global route gives them guides; a pin that is on no net stops the step (FLW-0980), and a third stop ends the stage.
r26 stopped so after 1,936 s of its route session, on the scan input of ``u_apb_regs.cfg_ki[7]``, on a net that no hold session had touched (runs/r26_eco_route_access.rst).
No session extracts, because extraction drops the router's patch wires from the database it works on.
The four report sessions then report the result again, and their figures after the hold ECO close the record, each with the count of pins over the transition limit.

The resize came after r22. There the swap session had already made the driver of net4013 SLVT (place4018, BUFx5, 58 loads, 27 fF of wire), and 12 of its AO32 inputs were still at 320.3 to 326.0 ps at FF in sign-off, while the swap session, which times SS only, had let the stage go on.
The net's pin capacitance is 22 to 24% higher at FF (25.7 to 31.8 fF against 21.1 to 25.6 fF at SS), and the wire is half the load, so the slew is worse there than at SS.
On r22's swapped database with the routed FF parasitics, the fast func session read 326.0 ps at the worst pin, as sign-off did, and took BUFx10 (311.7 ps); BUFx24 would still read 304.9 ps.
Run with a limit of 290 ps on the same database, the session stopped with FLW-0978 and wrote no database.

Release 1.1's stage mended func at FF alone.
On release 2.0's routed database (r19) shift hold was -6.4 ps at FF on six endpoints and -3.8 ps at SS, on scan inputs into the first flop of a chain, scan hops and APB register inputs, and 64 endpoints lay below 5 ps in shift at FF, so every mode and corner now has its session.
In r12 the route had left hold at -5.2 ps at FF on scan_in paths into two first-of-chain flops; 18 endpoints were below 5 ps and took 22 buffers.
An incremental route of 327 hold buffers on r09 had not converged (575,979 violations at 30% of the first pass, where the unchanged routed database of r08 had 14). That session had extracted its database before routing, and extraction drops the patch wires, which is the likely cause; no run has tried it again that way to confirm it.

Route time of an ECO
--------------------

The detailed router's first two passes go over every tile of the die, however few nets changed, and they are most of an ECO route's time.
The logs of r19's hold ECO, which routed 3 nets again, and of r22's, which routed 144, give on 8 threads:

=========================  ==========  ==========  ==========  ===============================================
step                       r19, 3      r22, 144    r19, all    work
=========================  ==========  ==========  ==========  ===============================================
pin access                 3:00        3:21        2:45        every unique instance pattern
track assignment           0:12        0:13        0:13
pass 0                     8:04        8:58        11:23       every tile; r19 52 violations, r22 146, full 15,098
pass 1                     8:09        9:08        11:29       every tile; r19 38, r22 49, full 1,816
passes 2 to 5              1:39        2:11        7:45        only tiles with violations, down to 0
=========================  ==========  ==========  ==========  ===============================================

So 16 of r19's 21 minutes and 18 of r22's 24 went to the two passes over the whole die, nearly the same for 3 nets as for 144, in which the router takes up the unchanged nets of each tile again and leaves 50 to 150 spacing and short markers (M1 to M4 in r19) that the later passes clear.
r22's route shared the machine with a CI run. Alone on it, r24's route of 146 nets took 1:54 for pin access and 5:39 and 5:52 for the two passes (violations 207 and 49), 15.3 minutes in all, so the two passes are still three quarters of the time.
The log of release 1.2's route of 63 nets (r16, 49 minutes beside other runs) is no longer on the machine, so its split was not read; the same two passes are the likely cause.
The command has no setting that limits these passes to the tiles of the changed nets, so the route step is left as it is.

Functional ECO
==============

Release 1.2, the APB access errors (interface description, Access errors), was made as a functional ECO on release 1.1's final database.
Its make file ``flow/eco_apb_error.mk``, its patches in eco/ and its sign-off configuration stand at tag ``v1.2``, where ``make signoff`` rebuilds it, and its results lay under the flow variant ``apb_error``.
Since release 2.0 the change is in the RTL. The patch finder ``flow/eco_patch.py`` and the place step of ``flow/eco_functional.tcl`` stay in flow/ outside the build and CI, and run at tag ``v1.2`` (commit 9e9a72a); the hold and route steps below are the ECO stage's own (see Hold).

=======================  ==========================================================================================
step                     content
=======================  ==========================================================================================
patched copy             rtl/ and tb/ are copied to ``build/apb_error`` and ``eco/rtl.patch`` and ``eco/tb.patch``
                         applied; ``scripts/eco_design.py`` writes the copy's design file
synthesis                the copy with the flow's own synthesis settings, so that register names match
                         (``1_2_yosys.v`` of the variant, sign-off's files.synth)
report sessions          ``flow/eco_repair.tcl`` on the start database, four sessions, which also write its SPEF
patch                    ``flow/eco_patch.py``: changed inputs found, fan-in cones copied, dead gates swept
placement                ``flow/eco_functional.tcl`` step place: new cells next to their nets, all else locked
hold                     the same script, step hold, at FF and SS in func and shift, 5 ps margin
route                    step route: only the nets whose pins changed lose their wires and are routed again
report sessions          the four sessions on the routed result; the slow func session swaps drivers of pins near
                         the transition limit, and ``flow/eco_apply.tcl`` makes the swaps
final                    the flow's final report, GDS and netlist, for the variant
=======================  ==========================================================================================

No tool computes a functional patch, so ``flow/eco_patch.py`` finds it by random simulation.
Every register, macro and clock-gate input and every output port of the start database is compared with the new netlist over 4,096 patterns, drawn in four batches whose leaves are 1 with probability 0.5, 0.2, 0.8 and 0.05, so that a function that differs only on rare inputs still shows.
Registers are matched by name, since both netlists come from the same synthesis settings, and the ports that scan rewires (``scan_out``) are left out.
For each input that differs, the cone of the new netlist is copied from the input back to the first nets whose function some net of the database already has, and the copy drives the input in place of its old net.
A net of the database with the same signature is reused only when exhaustive simulation over every assignment of the leaves of both cones, at most 18 of them, proves the two equal, and up to eight such candidates are tried.
Random patterns alone are not enough: in r15 a reset ANDed with a condition that was 1 in all 4,096 patterns matched the reset, and sign-off's equiv check found the pslverr register different from the new netlist.
A net with fewer than 24 ones or zeros in its signature is never a candidate.
The gates that are then left without a load are removed, back to the first gate that still drives something.
A second call compares the patched database with the new netlist again by random simulation and stops the stage on any difference, which screens the wiring of the patch; sign-off's equiv check then proves the result.

The new cells start at the mean position of the placed cells and ports on their nets and are legalized into free sites with every other cell locked.
Hold is mended as in the ECO stage of the flow, with BUFx2 buffers inserted one at a time before each endpoint below the margin, but in both modes and at both corners, one session each.
The hold sessions read the SPEF that the report sessions wrote of the start database, and a changed net, whose parasitics the timer drops, is timed without wire load, which is pessimistic for hold.

Release 1.2's hold session in shift at FF put 12 of its 13 buffers on APB register inputs that it read at 1.1 to 4.9 ps.
``make hold-parasitics`` measured what missing parasitics do there, on release 2.0's ECO'd database of r19 in shift at FF, whose APB register inputs had not been mended in that mode.
It times the twelve APB register endpoints with the lowest hold slack with the routed SPEF, again with the SPEF less every net on their worst hold paths, and again with those nets given the placement estimate.

=========================================  ==========  ==================  =========
endpoint (shift, FF)                       routed      without the paths'  estimate
                                                       parasitics
=========================================  ==========  ==================  =========
``u_apb_regs.apb_prdata[3]/SI``            -5.60 ps    -18.05 ps           -1.91 ps
``u_apb_regs.ui_q[0]/D``                   -3.34 ps    -12.56 ps           -4.61 ps
``u_apb_regs.gains_q[1]/D``                -0.32 ps    -7.16 ps            -0.63 ps
``u_apb_regs.levels_q[0]/D``               +0.22 ps    -8.73 ps            -0.95 ps
``u_apb_regs.decoded_q/D``                 +1.03 ps    -0.81 ps            +1.68 ps
``u_apb_regs.levels_q[18]/D``              +1.51 ps    -4.31 ps            +2.14 ps
=========================================  ==========  ==================  =========

The rows are six of the twelve; the others lie between these.
Without parasitics a path reads 1.8 to 12.5 ps worse, and the placement estimate comes within 3.7 ps of the routed figure.
The APB register inputs lie within a few picoseconds of zero in shift at FF with their routed parasitics too, because the APB ports reach them with no input delay in that mode, and release 1.1's sign-off had +1.8 ps there at worst.
So most of release 1.2's twelve buffers mended real slacks under its 5 ps margin, and missing parasitics can account for at most the lowest readings; the cause is settled as a margin, not a timer artefact.
A hold session that times nets whose pins changed should still give those nets the placement estimate instead of nothing (``estimate_parasitics -placement`` ahead of ``read_spef``, with the changed nets left out of the SPEF, as the third column was made).
In release 2.0's ECO stage the same holds for the nets that an earlier hold session split, on which the timer warns (STA-1651) when it reads the routed SPEF.
The change is not in release 2.0's flow, because it would have changed the ECO stage of the release run, and it stays open for the next ECO, whose hold sessions follow a patch.
The route session takes each listed net off one pin and puts it back after the incremental global route has begun, because the global router follows only the nets that change in its own session, and removes its old wire.
No session of the ECO extracts the database it writes.

The record of the run was ``build/flow/apb_error/record.txt`` with the sessions' figures before and after, the patch's placement and each hold buffer, and ``patch.json`` listed every cell added and removed and every net routed again.
