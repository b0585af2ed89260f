=========================================================
r24: release 2.0 from a clean checkout, signed off
=========================================================

r24 is a clean checkout of commit 485323e with build/ an empty link to a folder under /var/cache, built without interruption by one ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record``, from synthesis to the last own check, in 1 hour 27 minutes (5,196 s, 20:18:01 to 21:44:37 UTC).
Other runs shared the machine for parts of it: r23's sign-off for its first ten minutes, and ``make check-cases`` on 4 threads twice, from placement to global route.
Commit 485323e differs from r22's 35cebaa in the ECO stage's transition resize (doc/flow.rst, ECO), an empty signoff/pending, documents and records.
Its placed, tree and routed databases are r22's, byte for byte (SHA-1 15ad05d5, f981c661 and 210a05ad), so runs/r17_place.png shows its placement and the spare clusters.

Sign-off ended::

    SIGNOFF PASS dragontail_cdr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks after it (``scripts/signoff.sh``) ended ``8 passed, 0 failed``: sign-off, the clock report at SS and FF, the crossing pairs, the final-layout check, the spare-cell check, both four-state simulations and the scan shift.
After it, on r24's build in its checkout, ``signoff run signoff/dragontail_cdr.toml --release --out build/signoff-release`` ended ``SIGNOFF PASS dragontail_cdr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, with record passing 20 of 20 items against the runs/signoff.csv that r24 wrote and mutants at 29 of 30 (96.7%) and 17 of 20 by the design's own bench.
``make views views-check NUM_CORES=4`` passed 7 of 7 items, with the largest shift of the Liberty models 56.3 ps at SS and 33.4 ps at FF and both models within 0.0 ps of the block's 542 derated port slacks.

The transition fix
==================

The ECO stage's swap session at SS left 12 pins of net4013 over 313.6 ps, as in r22, and the fast func hold session then resized its driver::

    transition: fast corner, func mode, 1 drivers of nets over 313.6 ps
      place4018 BUFx5_ASAP7_75t_SL -> BUFx10_ASAP7_75t_SL: 326.0 -> 311.7 ps
    transition: no pin over 313.6 ps

The route step took place4018's two nets with the 144 nets of the 74 hold buffers (146 in all), and the report sessions after it read no pin over 320 ps at SS or FF in either mode.
Sign-off's electrical check passed 13 of 13 items: the worst transition is 0.3081 ns at SS, 0.3022 ns at TT and 0.3107 ns at FF, and the worst capacitance 18.97 fF against 23.04 fF.

Stages
======

=====================================  ========  ===========================================================
stage                                  minutes   result
=====================================  ========  ===========================================================
synthesis, floorplan, spare cells      3.9       67 clusters, 1,206 cells, farthest free site 13.20 um
placement                              7.0       as r17
clock tree, hold sessions              5.9       as r22
global route                           4.0       no overflow
detailed route and fill                25.3      0 violations at the last pass
ECO report sessions and swaps          2.7       shift hold -5.8 ps at FF (9 endpoints) and -4.0 ps at SS; 6 swaps
ECO hold sessions                      1.5       place4018 resized; 74 buffers: 4 in func and 70 in shift at FF
ECO route                              15.3      146 nets; violations 207, 49, 50, 1, 1, 0
ECO report sessions                    2.6       hold +6.0 (func, FF), +5.2 (shift, FF), +16.2 ps (shift, SS)
final report and GDS                   2.1
sign-off, own checks and make          16.3
=====================================  ========  ===========================================================

The ECO route's detailed router, alone on the machine, took 1:54 for pin access and 5:39 and 5:52 for its two passes over the whole die, against 3:21, 8:58 and 9:08 in r22, which shared the machine with a CI run then.

Release 1.2 against release 2.0
===============================

======================================  ===============================  ===============================
figure                                  release 1.2 (r16)                release 2.0 (r24)
======================================  ===============================  ===============================
func setup, SS / TT / FF                +15.5 / +146.5 / +197.7 ps       +21.6 / +133.2 / +194.2 ps
func hold, SS / TT / FF                 +16.5 / +13.5 / +5.4 ps          +22.5 / +15.3 / +6.0 ps
shift setup, SS / TT / FF               +4,949.8 ps at SS                +5,049.0 / +5,222.4 / +5,313.9 ps
shift hold, SS / TT / FF                +16.7 / +10.5 / +5.4 ps          +16.2 / +10.3 / +5.2 ps
worst transition, SS / FF               met                              0.3081 / 0.3107 ns (limit 0.32 ns)
standard cells                          54,065                           54,798
of which hold buffers                   4,353 (4,318 + 22 + 13)          4,013 (3,939 + 74)
of which spare cells                    none                             1,206 in 67 clusters (2.20%)
cell area                               7,310.8 um2                      7,398.1 um2
utilization of the free core            56.5%                            57.2%
wire length                             336,768 um                       342,195 um
power at the SS workload                92.4 mW                          92.4 mW
spare cells' leakage at SS              none                             11.8 uW of 2,522 uW (default activity)
static IR drop, worst rail              1.48%                            1.68% (10.6 mV)
clock insertion, SS / FF                345.2 / 243.8 ps                 334.5 / 231.8 ps
clock skew, SS / FF                     32.9 / 25.3 ps                   27.5 / 25.4 ps
crossing pairs within, SS / FF          29.9 / 18.9 ps                   22.7 / 25.5 ps
crossing groups over, port registers    0 of 14, 9.6 ps                  0 of 14, 6.9 ps
SLVT share                              11.9%                            11.6%
run time, 8 threads                     3 h 3 min (r14) + 1 h 44 min     1 h 27 min
======================================  ===============================  ===============================

Release 1.2's run time is release 1.1's whole build (r14) and then the ECO and its sign-off (r16).
Release 1.1's hold buffers were 4,318 from the hold sessions and 22 from its ECO stage, and release 1.2's ECO added 13.
The spare cells' leakage is ``make spare-power`` on r24's final database.
The worst path of each mode, corner and check is in runs/r24_worst_paths.txt, and the final layout in runs/r24_final.png.
