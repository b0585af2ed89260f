=========================================================
r27: release 2.1 from a clean checkout, signed off
=========================================================

r27 is a clean checkout of commit 675ad72 with build/ an empty link to a folder under /var/cache, built without interruption by one ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record``, from synthesis to the last own check, in 1 hour 26 minutes (about 5,180 s, 14:57:48 to 16:24:09 UTC).
Other work shared the machine for parts of it: a CI run (``.ci/run`` on a clean clone of 372f3b3) for its first seven minutes, ``make check-cases NUM_CORES=4`` during detailed routing, and ``make views views-check NUM_CORES=4`` during sign-off.
Commit 675ad72 holds the RTL frozen at a42de1a (the TIE store's drain register held until the stream takes its row), shift.sdc with scan_en free, the clock report's skew over every clock, and the ECO route's answer to DRT-1231 that r26 lacked (runs/r26_eco_route_access.rst).

Sign-off ended::

    SIGNOFF PASS dragontail_cdr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks after it (``scripts/signoff.sh``) ended ``8 passed, 0 failed``: sign-off, the clock report at SS and FF, the crossing pairs, the final-layout check, the spare-cell check, both four-state simulations and the scan shift.
After it, on r27's build in its checkout, ``signoff run signoff/dragontail_cdr.toml --release --out build/signoff-release`` ended ``SIGNOFF PASS dragontail_cdr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, with record passing 20 of 20 items against the runs/signoff.csv that r27 wrote, mutants at 29 of 30 (96.7%) and 17 of 20 by the design's own bench, and coverage at 99.3% of lines and 99.0% of branches.
``make views views-check NUM_CORES=4`` passed 7 of 7 items, with the largest shift of the Liberty models 54.2 ps at SS and 32.2 ps at FF on 271 ports and both models within 0.0 ps of the block's 542 derated port slacks.
``make check-cases NUM_CORES=4`` on r27's placed database and tree ended ``24 passed, 0 failed``; among them the new case pclk_skewed (ten buffers ahead of one pclk leaf) failed as it must::

    case pclk_skewed: fails as expected: FAIL skew: largest 193.0 ps (pclk), limit 80 ps; clk_in 22.8, clk_div2 27.3, clk_div4 21.3, pclk 193.0

The ECO route
=============

The ECO stage's sessions before the hold ECO read what r26's had, as the stages before it are the same: func hold -1.0 ps at FF, shift hold -4.9 ps at FF (4 endpoints) and -0.8 ps at SS, func setup +8.2 ps at SS; one driver swapped for transition.
The hold sessions added 21 buffers, 7 in func and 14 in shift at FF, and none at SS.
The first route attempt of their 38 nets stopped as r26's had, in the detailed router's second pass::

    [ERROR DRT-1231] Pin u_apb_regs.cfg_ki\[7\]$_DFFE_PP_/SI does not have access point

``flow/eco.mk`` took the pin from the attempt's log, and the second attempt made its net ``_01132_`` again with the 38 others::

    route attempt 1 stopped with DRT-1231 on u_apb_regs.cfg_ki\[7\]$_DFFE_PP_/SI
    route: net _01132_ of pin u_apb_regs.cfg_ki\[7\]$_DFFE_PP_/SI (no access point in an earlier attempt) is made again
    route: 39 nets routed again

It routed clean, with 76, 40, 40, 1, 1 and 0 violations in its passes, in 13.3 minutes after the first attempt's 12.8.
The report sessions after it read hold +4.7 ps (func and shift, FF) and +14.2 ps (shift, SS), func setup +8.5 ps at SS, and no pin over the transition limit.
The stage time file labels both attempts ``eco hold route $attempt``, because its label is written in single quotes.

Timing, clocks and targets
==========================

The worst path of each mode, corner and check is in runs/r27_worst_paths.txt.
The worst func setup at SS, +8.5 ps, runs from the TIE store's drain count to the stream's row buffer (``u_tie_store.drain_count[3]`` to ``u_axis_out.buffer[76]``), from clk_div4 to clk_in; r24's worst, +21.6 ps, ran between the same registers (``drain_count[1]`` to ``buffer[194]``).
In sign-off's report (func, SS) the path runs through 23 cells from the clk_div4 edge: the flop's clock-to-output, 19 gates of the TIE store's count and row logic, a BUFx24 (``place3823``) that drives a select of 77 loads ahead of the stream's row buffer, and a NAND2 and an OA21 into ``buffer[76]/D``; it arrives at 1,142.9 ps against 1,151.4 ps required, one clk_in period after the clk_div4 edge.
Which RTL signal the 77-load net carries was not traced.
shift setup is now set by scan_en, +4,628.3 ps at SS into ``u_frontend.edge_rising[3]/SE``, where r24 had no scan_en path.
The clock report reads skew 27.6 ps at SS and 25.1 ps at FF (clk_div2), and pclk's 4.9 and 4.4 ps, all against 80 ps.

Stages
======

=====================================  ========  ===========================================================
stage                                  minutes   result
=====================================  ========  ===========================================================
synthesis, floorplan, spare cells      2.7       67 clusters, 1,206 cells
placement                              4.3
clock tree, hold sessions              3.5       3,805 hold buffers: 3,779 in func and 26 in shift at FF
global route                           2.9       no overflow
detailed route and fill                23.3      0 violations at the last pass
ECO report sessions and swaps          2.7       shift hold -4.9 ps at FF (4 endpoints) and -0.8 ps at SS; 1 swap
ECO hold sessions                      1.5       21 buffers: 7 in func and 14 in shift at FF
ECO route                              26.1      two attempts, the first stopped by DRT-1231
ECO report sessions                    2.5       hold +4.7 (func and shift, FF), +14.2 ps (shift, SS)
final report and GDS                   1.8
sign-off, own checks and make          15.1
=====================================  ========  ===========================================================

Release 2.0 against release 2.1
===============================

======================================  ===============================  ===============================
figure                                  release 2.0 (r24)                release 2.1 (r27)
======================================  ===============================  ===============================
func setup, SS / TT / FF                +21.6 / +133.2 / +194.2 ps       +8.5 / +137.6 / +173.6 ps
func hold, SS / TT / FF                 +22.5 / +15.3 / +6.0 ps          +16.4 / +12.3 / +4.7 ps
shift setup, SS / TT / FF               +5,049.0 / +5,222.4 / +5,313.9   +4,628.3 / +4,884.5 / +5,016.9 ps
                                        ps, scan_en not timed            ps, scan_en timed
shift hold, SS / TT / FF                +16.2 / +10.3 / +5.2 ps          +14.2 / +9.6 / +4.7 ps
worst transition, SS / FF               0.3081 / 0.3107 ns               0.3106 / 0.2821 ns (limit 0.32 ns)
worst capacitance                       18.97 fF                         20.14 fF (limit 23.04 fF)
standard cells                          54,798                           55,232
of which hold buffers                   4,013 (3,939 + 74)               3,826 (3,805 + 21)
of which spare cells                    1,206 in 67 clusters (2.20%)     1,206 in 67 clusters (2.18%)
cell area                               7,398.1 um2                      7,442.1 um2
utilization of the free core            57.2%                            57.5% (53.2% synthesized)
wire length                             342,195 um                       342,245 um
power at the SS workload                92.4 mW                          92.5 mW
spare cells' leakage at SS              11.8 uW of 2,522 uW              11.8 uW of 2,528 uW (default activity)
static IR drop, worst rail              1.68% (10.6 mV)                  1.61% (10.2 mV)
clock insertion, SS / FF                334.5 / 231.8 ps                 345.6 / 239.5 ps
clock skew, SS / FF                     27.5 / 25.4 ps, pclk not judged  27.6 / 25.1 ps; pclk 4.9 / 4.4 ps
crossing pairs within, SS / FF          22.7 / 25.5 ps (9,653 pairs)     27.7 / 22.8 ps (14,661 pairs)
crossing groups over, port registers    0 of 14, 6.9 ps                  0 of 14, 10.3 ps
SLVT share                              11.6%                            11.8% (6,492 cells)
bench runs                              13 items, 9 runs                 14 items, 10 runs (backpressure)
mutants by the design's own bench       29 of 30, 17 of 20 in control    29 of 30, 17 of 20 in control
coverage, lines / branches              99.3% / 98.8%                    99.3% / 99.0%
run time, 8 threads                     1 h 27 min                       1 h 26 min
======================================  ===============================  ===============================

The crossing pairs grew with the drain register's load enable: 4,608 of r27's 14,661 pairs run from 18 stream registers on clk_in (``u_axis_out`` beat_index, beat, state, buffer_valid, skid_valid and want_word[0]) to the 256 bits of ``u_tie_store.drain_data`` on clk_div4 (crossing_skew.tsv of the build).
The spare cells' leakage is ``make spare-power`` on r27's final database.
The final layout is in runs/r27_final.png.
