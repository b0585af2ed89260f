=====================================================
r11: r10's routed database through the corrected ECO
=====================================================

r10's sign-off found thousands of routing and DRC markers and 3 M2 wires of the database missing from the GDS, while the detailed router had ended with 0 violations.
The ECO stage had written its database after extract_parasitics, which drops the router's patch wires, and the final stage read that database.
Commit 1f81569 makes the stage's swaps on the routed database as written (flow/eco_apply.tcl).

r10's 5_route.odb and 5_route.sdc were copied into the build of a clean clone of 1f81569, and ``make final`` ran the ECO stage and the final stage from them on 4 threads.
The ECO sessions read the same figures as in r10 and swapped no cell, so 5_4_eco.odb is the routed database itself.
Sign-off then ran its routing, drc and lvs checks alone (``--only routing,drc,lvs``).

=========  ==========================================================  ===================
check      r10                                                         r11
=========  ==========================================================  ===================
routing    5 of 18 items; 15,916 M2 minimum-area, 5,143 corner-        6 of 6 items pass
           spacing markers and more
drc        2 of 7 items; 21,268 V1 enclosure markers and more          3 of 3 items pass
lvs        6 of 7 items; 3 M2 wires missing from the GDS               7 of 7 items pass
=========  ==========================================================  ===================

The other checks were not run again, because the cells, their places and every wire other than the patches are those of r10.
