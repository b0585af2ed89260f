=========================================
r01: first synthesis and placement, N = 8
=========================================

The full RTL of commit 0d06667 was synthesized at the slow corner with CROSSINGS_PER_WORD = 8 and taken through detailed placement on the floorplan that flow/floorplan.py derives from the netlist.
Synthesis was repeated at N = 7 and N = 6 on the same RTL, without placement, to choose N.

Results
=======

==  =================  ===============  ===================================
N   synthesized cells  cell area (um2)  standard cells after placement
==  =================  ===============  ===================================
8   50,177             20,255           49,537 (54,721 instances with taps)
7   49,305             20,132           not placed
6   47,327             19,883           not placed
==  =================  ===============  ===================================

The cell counts include the 12 macros, and the areas include the macros' 14,045 um2.

Placed timing at N = 8 with ideal clocks (``make place-report``):

=========  ===================  ================
clock      setup WNS at SS      setup TNS at SS
=========  ===================  ================
clk_in     -2.7 ps              -34.4 ps
clk_div2   +585.7 ps            0
clk_div4   -8.4 ps              -15.6 ps
pclk       +2,173.7 ps          0
=========  ===================  ================

Decision
========

The clock tree, hold buffers at the macro inputs and on scan paths, and repair after the tree are expected to add 3,000 to 5,000 cells, which would put N = 8 near 53,000 placed cells and N = 6 near 50,000.
N = 6 comes nearest the planned 48,000 placed instances, so CROSSINGS_PER_WORD was set to 6 (commit 38feaf4).
N = 7 saves only 870 cells over N = 8, because most of the compaction network and the packer's merge do not shrink with one slot fewer.
