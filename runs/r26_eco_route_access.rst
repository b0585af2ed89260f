==========================================================================
r26: release candidate of the back-pressure mend, stopped in the ECO route
==========================================================================

r26 is a clean checkout of commit a42de1a with an empty build/, run by ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` from 07:29 UTC.
It holds the TIE store's drain control in its second form, in which the drain register's free test takes the stream's room for a row and bit 0 of the row numbers (runs/r25_backpressure_trial.rst).
r25 shared the machine with it up to r25's stop, so its stage times are long.

Timing before the hold ECO
==========================

The ECO stage's report sessions on the routed database (extracted, sign-off constraints) read:

==============  ==================  =================================
session         setup (ps)          hold (ps)
==============  ==================  =================================
FF, func        +173.3              -1.0
FF, shift       not read            -4.9 (4 endpoints)
SS, shift       not read            -0.8
SS, func        +8.2                not read
==============  ==================  =================================

The SS func session swapped one driver for transition (``u_edge_store.ram_held[3][21]`` to an SL cell), and the first hold session (FF, func) added 7 delay buffers.
No net stopped the hold sessions on the transition limit, as net3933 had in r25.

Where it stopped
================

The detailed route of the changed nets stopped after 1,936 s of the route session::

    [ERROR DRT-1231] Pin u_apb_regs.cfg_ki[7]$_DFFE_PP_/SI does not have access point.

The pin is a scan input on a net that no hold session touched.
The route step had no answer to it, so r26 has no final database and no sign-off.
Commit 372f3b3 lets ``flow/eco.mk`` run the route step again with the nets of the pins that the log names made again (at most three attempts), and r27 builds it at commit 675ad72.
