====
Runs
====

Each run that decided something has a record here.
Timing is setup at SS in the mode ``func`` with ideal clocks unless the record says otherwise.

===  =======  ==================  ================  ================  ============  ==========  ==========  =========================
run  commit   stage reached       clk_in WNS / TNS  other clocks      hold          overflow    DRC         standard cells, cell area
===  =======  ==================  ================  ================  ============  ==========  ==========  =========================
r01  0d06667  detailed placement  -2.7 / -34.4 ps   clk_div4 -8.4 ps  not repaired  not routed  not routed  49,537, 6,983 um2 (N = 8)
r02  38feaf4  detailed placement  -6.4 / -22.8 ps   met               not repaired  not routed  not routed  46,736, 6,587 um2
r03  644d244  detailed placement  -4.0 / -6.1 ps    met               not repaired  not routed  not routed  47,243, 6,640 um2
===  =======  ==================  ================  ================  ============  ==========  ==========  =========================

r01 chose CROSSINGS_PER_WORD = 6 from the first synthesis.
r02 placed the first N = 6 netlist, and r03 placed commit 644d244 from a clean clone after the CI command.
