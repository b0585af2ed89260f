========================================================
r16: release 1.2 from a clean checkout, one make signoff
========================================================

r16 is a clean checkout of commit 3547aec, with build/ an empty link to a folder under /var/cache, built by ``make final NUM_CORES=8`` and then ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record``.
The first command was started at commit afcbc7c, before the ECO's scripts existed, and built release 1.1's stages; the clone then took the later commits, none of which changes an input of those stages, so ``make signoff`` found release 1.1's final database up to date and went on with the ECO.
The first start of ``make signoff`` stopped at once on a fault of the ECO's make file, which commit f584e06 fixes; the second was stopped during the ECO's synthesis to take commit 3547aec, which fixes the ECO's final stage, and the third, whose log begins with synthesis of the patched copy and runs no stage of release 1.1, is r16.

Times on 8 threads, with other runs beside it: synthesis of the patched copy 3.7 minutes, the report sessions on the start database 4.3, the patch with its check 3, placement and the four hold sessions 3.6, the route of the changed nets 49.3, the report sessions after it 4.4 and the final stage 5.2, so 73 minutes from the start of ``make signoff`` to the ECO'd GDS, then 31 minutes of sign-off.

The ECO came out as in r15's second try (runs/r15_eco_trial.rst): the same patch of 17 cells added and 5 removed with 18 nets reused, the same 13 hold buffers in ``shift`` at FF, 63 nets routed again (violations 140, 49, 61, 0), no driver swapped, and the same session figures before and after.
Sign-off ended::

    SIGNOFF PASS dragontail_cdr: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check does not apply in a run that writes the record, which is why r15 counts 30.
Every one of the 107 figures of its report equals r15's but the bench's simulation time, so r15's worst paths (runs/r15_worst_paths.txt) and picture (runs/r15_final.png) stand for r16.
runs/signoff.csv now holds r16's figures; against r13's, setup slack went from +16.1 to +15.5 ps, hold slack from +1.8 to +5.4 ps, cell area from 7,308.8 to 7,310.8 um2 and wire from 336,681 to 336,768 um.

========================  ===============================  ===============================
mode, check               release 1.1 (r13, r14)           release 1.2 (r16)
                          SS / TT / FF                     SS / TT / FF
========================  ===============================  ===============================
func setup                +16.1 / +146.5 / +197.9 ps       +15.5 / +146.5 / +197.7 ps
func hold                 +20.1 / +13.7 / +5.4 ps          +16.5 / +13.5 / +5.4 ps
shift setup               +4,939.3 ps at SS                +4,949.8 ps at SS
shift hold                +6.6 / +4.2 / +1.8 ps            +16.7 / +10.5 / +5.4 ps
========================  ===============================  ===============================

The [frozen] figures: cells_added 30, cells_removed 5, cells_resized 0, cells_moved 0, nets_rerouted 107, against the goals of 200 added, 50 removed and none moved.

The project's own checks after it (``scripts/signoff.sh``) ended ``8 passed, 0 failed``, with the figures of r15's: the clock report at SS and FF (insertion 345.2 and 243.8 ps, skew 32.9 and 25.3 ps, 0 of 14 groups over, port registers within 9.6 ps), 9,653 crossing pairs within 29.9 and 18.9 ps, 6,444 of 54,065 standard cells SLVT (11.9%), the patch size check (17 added, 5 removed, 30 in all), the four-state simulations of the ECO'd netlist and of the patched RTL, and the scan shift through all 16 chains.

The release bars then ran on r16's layout in its clone, with runs/signoff.csv as r16 had written it (``signoff run signoff/dragontail_cdr_eco.toml --release -j 8``)::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dragontail_cdr: 30 passed; not applicable: antenna, rebuilt, levels, faults

The same bars had passed on r15's layout, with 30 checks, against r13's recorded figures.
At a release the extra bench does not count, so survivor 19 shows again there, and the design's own bench catches 29 of 30 mutants (96.7%) and 17 of 20 in control, above the bars.
