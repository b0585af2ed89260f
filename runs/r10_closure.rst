=========================================================
r10: closure run, clean checkout to GDS and sign-off
=========================================================

Commit eed2223 was cloned into an empty folder and built with ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record``.
At the clock tree the root balancing padded the trees past each other for 12 rounds, because a pad added 20.5 ps against a tolerance of 7.5 ps and the latest tree changed every round, which raised the clk_in family's mean arrival at SS from 371.7 to 474.2 ps.
The run was stopped in the hold sessions, the fix was committed (248e233), and the clone took it.
``make signoff`` then redid the stages from the clock tree on; the stages before it kept their results, because their inputs had not changed.
During detailed routing the clone took commit de5481f, which changed only the ECO stage, and ``make signoff`` was started again once the route had finished, so that the ECO stage ran as committed.
The layout picture (signal layers M2 to M7) is ``r10_final.png``, written by ``make layout-picture``.

Flow
====

=================================  ==========  ===============
stage                              time (s)    peak memory
=================================  ==========  ===============
synthesis                          312         0.6 GB
floorplan, macros, taps and grid   113         0.8 GB
global placement and scan chains   350         1.4 GB
repair and detailed placement      315         1.0 GB
clock tree and setup repair        183         1.5 GB
hold sessions (4)                  219         0.9 GB
global route and repair            1,162       3.4 GB
detailed route and fill            7,220       20.0 GB
ECO sessions (4)                   337         1.7 GB
final report and GDS               197         2.3 GB
=================================  ==========  ===============

Detailed routing took 80 minutes and the antenna checks after it 20 more.

Clock tree and hold
===================

The trunk had three buffers over 137.3 um.
One pad added 19.4 ps, and three pads brought the mean arrivals at SS (placement estimate) to 371.7, 380.5 and 375.2 ps for clk_in, clk_div2 and clk_div4.
In the shift session at SS, 7 pads brought the APB tree from 242.5 ps to 385.0 ps against 376.6 ps for the others.

======================  ========================  ====================
session                 endpoints repaired        buffers
======================  ========================  ====================
func at FF (flow.sdc)   2,112                     4,784
shift at FF             25                        28
shift at SS             0                         0
======================  ========================  ====================

After the tree the sink spread at SS (placement estimate) was 26.8 ps for clk_in, 34.8 ps for clk_div2 and 30.3 ps for clk_div4.

=====================  ===================  ===================
figure                 r08                  r10
=====================  ===================  ===================
placed standard cells  48,349               48,215
after the tree         49,561               49,430
after hold repair      58,341               54,249
hold buffers           8,780                4,812
=====================  ===================  ===================

Route
=====

Global route had no overflow (M2 34.3%, M3 23.3%, M4 18.3%, M6 18.3%) with 423,996 um of wire, and its setup repair took 211 endpoints to +0.4 ps.
Detailed routing ended after 7 iterations with 0 violations; the two markers of r08 and r09 at the TIE store are gone with the stack gap.

Timing after routing
====================

The ECO stage read the routed database with extracted parasitics and the sign-off constraints and found nothing to mend, so the routed database passed through unchanged apart from its global-route guides.

=======  ======  ================  ================
mode     corner  setup             hold
=======  ======  ================  ================
func     FF      +213.2 ps         +2.6 ps
shift    FF      +5,281.6 ps       +1.4 ps
shift    SS      +4,989.0 ps       +7.3 ps
func     SS      +13.2 ps          +6.5 ps
=======  ======  ================  ================

Sign-off
========

Sign-off gave SIGNOFF FAIL: 23 checks passed, and routing, drc, lvs, electrical and goals failed.

=====================  ===================================================================================
figure                 value
=====================  ===================================================================================
die                    233.064 x 145.800 um, 33,981 um2 (goal 34,000 to 34,010 um2), aspect 1.599
setup, func            +13.2 ps at SS, +164.7 ps at TT, +213.2 ps at FF
hold, func             +6.5 ps at SS, +6.3 ps at TT, +2.6 ps at FF
hold, shift            +7.3 ps at SS, +3.3 ps at TT, +1.4 ps at FF
setup, shift           +4,989.0 ps at SS
clocks                 19 of 19 items, clock-pin slew 40.5 ps at TT, clk_in mean arrival 317.0 ps at SS
power, IR drop         92.4 mW at SS, 1.62% (10.2 mV) on VDD and 1.48% on VSS
rtl, equiv, gatesim    pass; 232 of 21,627 rtl compare points rest on random cycles
=====================  ===================================================================================

Slack passed all 48 items, and the timing equals the ECO stage's sessions to 0.1 ps.
The other failures have three causes.

- electrical: the scan_en net is one unbuffered net of 6,607 SE pins, with a transition of 249.8 ns at SS to 273.2 ns at FF against 320 ps.
  func.sdc holds scan_en at 0, and with it the flow's SDC, so repair found no slew on the net.
  Before r10 the flow's SDC left scan_en free, and repair built a buffer tree.
  constraints/flow.sdc frees it again (commit 03c541c).
- routing, drc and lvs: the detailed router ended with 0 violations, but the ECO stage wrote its database after extract_parasitics, which drops the router's patch wires.
  Sign-off's routing check found 15,916 M2 and 2,136 M3 to M5 minimum-area markers and 5,143 corner-spacing markers, the deck 21,268 V1 enclosure markers and 1,987 corner-spacing markers in its 72 windows, and lvs 3 M2 wires of the database missing from the GDS.
  The ECO stage now makes its swaps on the routed database as written (commit 1f81569), and r11 shows the effect.
- goals: the floorplan took the outline from the synthesized cell area, and the register-array mapping had made that 23 um2 smaller than at the freeze, so the die came out 0.162 um narrower.
  The outline is now the frozen one (commit 03c541c).

None of the three fixes to the flow's inputs before routing has been through a run.

The worst path of each mode, corner and check is excerpted in ``r10_worst_paths.txt`` (scripts/worst_paths.py), and the crossing pairs' summary in ``r10_crossing_skew.txt`` (``make crossing-summary``).
