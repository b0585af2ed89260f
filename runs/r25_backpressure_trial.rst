=====================================================================
r25: trial layout of the back-pressure mend, stopped in the ECO stage
=====================================================================

r25 is a clean checkout of commit a236eb2 with an empty build/, run by ``make signoff NUM_CORES=8`` from 06:37 UTC to judge the TIE store's new drain control in layout before the release run.
Commit a236eb2 holds the first form of the mend (05854b3), the clock report's skew over every domain and shift.sdc with scan_en free.
Another run (r26) and bench and mutant runs shared the machine from 07:29, so its stage times are long.

The stream's take on the macro address
=======================================

With the drain register held until the stream takes its row, the stream's take (a 9-bit compare of want_word with the drain tag and the stream's room for a row) selects the TIE macros' address, from a clk_in register to a clk_div4 capture at the next clk_in edge.
It became the worst clk_div4 path at the clock tree (``make`` stage report, SS, placement parasitics), 22 cells from ``u_axis_out.want_word[1]`` to ``u_tie_store.u_ram3.u_macro/addr_in[6]``::

    clk_div4         18.1          0.0      0

Global route's repair took it to +53.5 ps (``make grt-report``), but the margin was thin for a path through two hold buffers at the SRAM address pins.
Commit a42de1a shortens it: while the drain register holds a row, the stream wants that row or the next (a bench assertion), so bit 0 of the two row numbers tells a taken row, and the stream's take reduces to its room for a row.
r26 builds that form.

Where it stopped
================

The ECO stage's first hold session (FF, func) found a net that no stronger driver brings under the transition limit::

    [ERROR FLW-0978] eco_functional: no stronger cell than BUFx5_ASAP7_75t_SL brings the net of place3938 under 313.6 ps (392.897949 ps)

net3933, driven by place3938, is a select of the stream's beat multiplexer with 66 loads (AOI22 cells ahead of ``u_axis_out.buffer``), the same kind of net that r22 left at 326 ps.
Splitting such a net is not written (README, Open items), so the run stopped there, and r25 has no sign-off.

Figures read
============

======================================  ===================================
figure                                  r25
======================================  ===================================
synthesized cells                       49,778, 20,145.9 um2 (Yosys count)
clock tree, func setup at SS            clk_in +4.9, clk_div4 +18.1 ps
clock tree, hold buffers                4,412 (4,361 func, 51 shift at FF)
global route, func setup at SS          clk_in +5.5, clk_div4 +53.5 ps
detailed route and fill                 55.4 minutes, shared machine
======================================  ===================================
