=============================================
r18: first release 2.0 run, stopped at hold
=============================================

r18 was a clean checkout of commit 99d044a with an empty build/, started with ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record``.
Its placement equalled r17's figure for figure (the flow repeats at a fixed thread count).
It stopped in the first hold session, the APB tree's in shift at SS::

    [ERROR FLW-0942] hold_repair: 67 clock pins without a rising clock, such as spare_c00_dff/CLK

The session stops on any register clock pin without a clock, because such a register's paths would not be repaired, and the spare flops' clocks are tied low by design.
Commit 4f74b2d leaves them out of that check and of the clock report, which now says how many it left out, and the ECO stage's transition swaps skip dont_touch drivers.
Tried on r18's tree database, the APB tree session ended normally and the clock report listed 67 spare flops left out.

CI at the same commit failed the placement check's unclocked item on the same 67 pins; commit a0f2fe1 counts them apart there too.
