========================================================
r22: release 2.0 from a clean checkout, one make signoff
========================================================

r22 is a clean checkout of commit 35cebaa with build/ an empty link to a folder under /var/cache, built without interruption by one ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record``, from synthesis to the last own check, in 1 hour 58 minutes (7,079 s).
Other runs shared the machine for parts of it: r21 until its ECO stage, and a CI run during the ECO route.
Its synthesis, floorplan and placement equal r17's and r19's (the placed database has the same SHA-1, 15ad05d5), so runs/r17_place.png shows its placement and the spare clusters.

Sign-off ended::

    SIGNOFF FAIL dragontail_cdr (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
        fail slew/func/FF: 12 pins over; worst _57231_/A2 0.326 ns (at most 0.32), _56999_/A2 0.3259 ns (at most 0.32)
        fail slew/shift/FF: 12 pins over; worst _57231_/A2 0.326 ns (at most 0.32), _56999_/A2 0.3259 ns (at most 0.32)

Slack passed all 48 items, and lock, equiv, rtl, structure, crossings, constrained, clocks, drc, lvs, routing, power, ir, goals, gatesim, bench, mutants and coverage passed with the spare cells in the netlist.
The project's own checks after it (``scripts/signoff.sh``) ended ``7 passed, 1 failed``: the clock report, the crossing pairs, the final-layout check, the spare-cell check, both four-state simulations and the scan shift passed, and sign-off failed.
``make views views-check`` on the final database passed 7 of 7 items.
``signoff run --release`` was not run, because it cannot pass with a check failing, and release 2.0 is not tagged.

The miss
========

The 12 pins are A2 inputs of AO32x1 cells on net4013, which the placement buffer place4018 drives with 58 loads.
At SS the worst is 0.3184 ns, under the limit, and at FF 0.3203 to 0.3260 ns.
The ECO stage's transition session, which works at SS against a limit 2% tighter, swapped place4018 from BUFx5 LVT to SLVT and still read 12 pins over 313.6 ps::

    transition round 0: 34 pins over 313.6 ps, 6 drivers swapped
    transition round 1: 12 pins over 313.6 ps, 0 drivers swapped
    transition: 12 pins over after the swaps

It can only swap flavors and does not stop on what is left.
In r19 the same swaps had left none over, and the FF figure there was 0.3081 ns; the tree change of commit 35cebaa moved the repair and routing around that net enough to cross the limit.
The fix is a stronger driver of another footprint or a split of the net, routed again with the hold buffers, and a stage that stops when pins stay over; it stands in signoff/pending, and no run has built it.
The ECO stage's hold sessions have since resized such a driver (commit c7a076c, runs/r23_eco_transition.rst), and r24 signed release 2.0 off with it (runs/r24_release_2_0.rst).

Stages
======

=====================================  ========  ===========================================================
stage                                  minutes   result
=====================================  ========  ===========================================================
synthesis, floorplan, spare cells      4.0       67 clusters, 1,206 cells, farthest free site 13.20 um
placement                              7.4       as r17
clock tree, hold sessions              6.6       ``u_tie_store.drain_data[2]`` moved from a branch net to a leaf net
global route                           4.7       no overflow
detailed route and fill                33.5      violations 15,098 at the first pass, 0 at the last
ECO report sessions and swaps          4.1       shift hold -5.8 ps at FF (9 endpoints) and -4.0 ps at SS
ECO hold sessions                      2.3       74 buffers: 4 in func and 70 in shift at FF, none at SS
ECO route                              24.2      144 nets, violations 146, 49, 50, 1, 1, 0
ECO report sessions                    4.1       hold +6.0 (func, FF), +5.2 (shift, FF), +16.7 ps (shift, SS)
final report and GDS                   3.2
sign-off and own checks                23.7
=====================================  ========  ===========================================================

Release 1.2 against release 2.0
===============================

======================================  ===============================  ===============================
figure                                  release 1.2 (r16)                release 2.0 (r22)
======================================  ===============================  ===============================
func setup, SS / TT / FF                +15.5 / +146.5 / +197.7 ps       +21.6 / +133.2 / +194.2 ps
func hold, SS / TT / FF                 +16.5 / +13.5 / +5.4 ps          +22.5 / +15.3 / +6.0 ps
shift setup, SS / TT / FF               +4,949.8 ps at SS                +5,050.4 / +5,222.4 / +5,313.9 ps
shift hold, SS / TT / FF                +16.7 / +10.5 / +5.4 ps          +16.7 / +10.3 / +5.2 ps
standard cells                          54,065                           54,798
of which hold buffers                   4,353 (4,318 + 22 + 13)          4,013 (3,939 + 74)
of which spare cells                    none                             1,206 in 67 clusters (2.20%)
cell area                               7,310.8 um2                      7,398.1 um2
utilization of the free core            56.5%                            57.2%
wire length                             336,768 um                       342,190 um
power at the SS workload                92.4 mW                          92.4 mW
spare cells' leakage at SS              none                             11.8 uW of 2,522 uW (default activity)
static IR drop, worst rail              1.48%                            1.68% (10.6 mV)
clock insertion, SS / FF                345.2 / 243.8 ps                 334.5 / 231.8 ps
clock skew, SS / FF                     32.9 / 25.3 ps                   27.5 / 25.4 ps
crossing pairs within, SS / FF          29.9 / 18.9 ps                   22.7 / 25.5 ps
crossing groups over, port registers    0 of 14, 9.6 ps                  0 of 14, 6.9 ps
SLVT share                              11.9%                            11.6%
transition at FF                        met                              12 pins over, worst 0.326 ns
run time, 8 threads                     3 h 3 min (r14) + 1 h 44 min     1 h 58 min
======================================  ===============================  ===============================

Release 1.2's run time is release 1.1's whole build (r14) and then the ECO and its sign-off (r16).
Release 1.1's hold buffers were 4,318 from the hold sessions and 22 from its ECO stage, and release 1.2's ECO added 13.
The worst path of each mode, corner and check is in runs/r22_worst_paths.txt, and the final layout in runs/r22_final.png.
