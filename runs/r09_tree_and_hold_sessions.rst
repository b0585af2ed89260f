=====================================================================
r09: the new clock tree and hold sessions on the r08 placement
=====================================================================

The placed database of r08 (3_place.odb, its constraints rewritten from func.sdc) was taken through the clock tree, the hold sessions, global and detailed routing and the final stage with the flow of commit 0e21d78, on 8 threads.
The run judged the tree and hold changes before the closure run, and the ECO stage was tried on its routed database.
Synthesis, the TIE store gap and the flow's SDC of later commits are not in it, so its two routing markers are r08's.

Clock tree
==========

The tree builder's obstruction-aware mode had moved branch buffers that fell over a macro back towards the root.
In r08 the clk_div4 branch ``clkbuf_3_5_0`` stood at (163.9, 77.1) um and drove 17 leaf buffers in the TIE store's channel up to 130.8 um away, and those leaves arrived 60 to 110 ps after the others.
With ``-no_obstruction_aware`` the same branch stands at (204.4, 51.7) um in the channel and its farthest load is 84.3 um away along the channel.

========================  ==========================  ==========================
clk_div4 sink spread      r08                         r09
========================  ==========================  ==========================
placement estimate, SS    119.5 ps (336.0 to 455.6)   30.3 ps at 4_cts
placement estimate, FF    108.7 ps                    24.7 ps at 4_cts
extracted, SS             96.0 ps                     37.1 ps
extracted, FF             86.6 ps                     30.3 ps
========================  ==========================  ==========================

The placement estimates of r08 are at 4_1_cts, before hold repair, and the extracted figures come from the clock report with its extraction read back as SPEF.
In r09 the clock report passes all five items at both corners: insertion 337.5 ps at SS, skew 37.1 ps, crossing pairs within 33.6 ps, 0 of 14 groups over, port registers within 9.0 ps.

Hold
====

The APB clock mux output took 6 pads in the shift session at SS, which brought the APB tree's mean arrival from 236.3 to 358.5 ps against 358.7 ps for the clk_in family.

====================  ==================  ===========================  ===================
session               endpoints repaired  buffers                      worst before
====================  ==================  ===========================  ===================
func at FF            1,984               3,252                        -40.0 ps
shift at FF           39                  40                           -6.8 ps
shift at SS           0                   0                            +25.2 ps
====================  ==================  ===========================  ===================

r08 had inserted 8,780 buffers on 6,158 endpoints with a 20 ps margin.
Of those endpoints, 4,748 had positive hold slack at FF before repair, most of them scan shift paths whose QN drives the next SI by a wire alone, and 1,212 buffers on 406 endpoints were due to skew, mostly behind the clk_div4 branch above and the clk_div2 branches.
The breakdown by class (FF, placement estimate, r08's 4_1_cts) was

=====================================  =========  =======  ================================
class                                  endpoints  buffers  cause
=====================================  =========  =======  ================================
scan shift (QN to SI)                  4,036      4,229    margin, 3,928 endpoints short
scan from the scan_in ports            11         54       derate on the reference pin
same-clock functional                  135        127      margin
crossings within the clk_in family     458        945      107 endpoints skew, 351 buffers
SRAM inputs                            1,314      2,408    flat 50 ps hold of the SRAM view
input ports                            204        923      derate on the reference pin
=====================================  =========  =======  ================================

With the margin at 10 ps and the tree above, r09 placed 49,562 standard cells before hold repair and 52,860 after, against 49,561 and 58,341 in r08.

Route
=====

=====================  =========================  =========================
figure                 r08                        r09
=====================  =========================  =========================
global-route overflow  0                          0
global-route wire      422,212 um                 407,662 um
detailed route         94 min, 20.8 GB            91 min, 19.7 GB
router violations      2 (TIE store pin edges)    2 (the same)
wire, vias             332,305 um                 322,868 um, 535,505 vias
standard cells         58,361                     52,866
=====================  =========================  =========================

Timing after routing
====================

The ECO stage's sessions read the routed database with extracted parasitics and the sign-off constraints, one corner and one mode a session.

======================  ==============================================================
check                   r09
======================  ==============================================================
func hold at FF         -4.7 ps, 21 endpoints: 20 SRAM write-data inputs, 1 scan input
shift hold at FF        -4.7 ps, the same SRAM inputs
shift hold at SS        +6.7 ps
func setup at SS        -14.4 ps, 9 endpoints; +8.7 ps after 4 Vt swaps
======================  ==============================================================

Shift hold, -69.6 ps on up to 122 endpoints at sign-off in r08, is met apart from the SRAM inputs that func shares.
The SRAM write-data inputs lost up to 14.7 ps from the placement estimate to extraction, which the flow's SRAM hold uncertainty now covers.

ECO route
=========

The first ECO stage added 327 hold buffers and resized 4 cells, then routed the changed nets globally (incremental) and in detail.
The detailed router reported 575,979 violations at 30% of its first pass, with 19.8 GB in use, and was stopped.
A trial of the same stage on r08 had stopped at 616,313 violations at the same point, while the detailed router on the unchanged routed database of r08 had 14 violations there.
The cause was not found.
The ECO stage now mends setup by Vt swaps only and reports hold, and the sign-off run of r09 was not made.
