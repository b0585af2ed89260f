===========================================
r14: uninterrupted build of release 1.1
===========================================

r14 is a clean checkout of commit afcbc7c (tag ``v1.1``), with build/ an empty link to a folder under /var/cache, built without interruption by ``make signoff NUM_CORES=8``.
It took 3 hours 3 minutes and is the run that confirms release 1.1: r12 and r13, which first signed the layout off, took two commits mid-run.

The sign-off command ended with::

    SIGNOFF PASS dragontail_cdr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the record check at 20 of 20 figures, and the project's own checks after it with ``7 passed, 0 failed``.

Figures
=======

Every figure of the README's table of release 1.1 came out equal to r13's.

==========================================  ==============================  ==============================
figure                                      r13                             r14
==========================================  ==============================  ==============================
setup, func, SS / TT / FF                   +16.1 / +146.5 / +197.9 ps      +16.1 / +146.5 / +197.9 ps
hold, func, SS / TT / FF                    +20.1 / +13.7 / +5.4 ps         +20.1 / +13.7 / +5.4 ps
hold, shift, SS / TT / FF                   +6.6 / +4.2 / +1.8 ps           +6.6 / +4.2 / +1.8 ps
standard cells, of which SLVT               54,040, 6,441                   54,040, 6,441
wire length                                 336,681 um                      336,681 um
power at the SS workload                    92.4 mW                         92.4 mW
static IR drop, worst rail                  1.48%                           1.48%
clock insertion, SS / FF                    345.6 / 243.8 ps                345.6 / 243.8 ps
clock skew, SS / FF                         32.5 / 25.3 ps                  32.5 / 25.3 ps
crossing pairs within, SS / FF              29.3 / 18.7 ps                  29.3 / 18.7 ps
ECO stage: hold endpoints, buffers          18, 22                          18, 22
==========================================  ==============================  ==============================

Of the 92.4 mW, sign-off's power report gives 76.7 mW to the estimate of the 12 SRAM macros and 6.4 mW to the clock network.

Stage times on 8 threads: detailed route and fill 72 minutes, the hold ECO 33 minutes and sign-off 25 minutes.
The run's logs and databases are not kept.
