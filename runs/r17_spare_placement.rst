=====================================================
r17: release 2.0's netlist placed with spare clusters
=====================================================

r17 is a working build of the merged RTL (commit 8b87de4) through placement, on 8 threads, with the spare clusters of commit 62014ba placed on the floorplan before global placement.
It judged the clusters at placement before the release run went on to the tree.

The spare step found the northern strip (209 rows, 228.9 um wide), five channels of 5.94 to 5.99 um between the SRAMs and a strip 1.67 um wide along the east edge, each 317 rows tall.
Its first try, with the rows taken one per height, stopped because the rows beside the TIE stacks are cut into segments at one height::

    spare_cells: no room for a cluster at (2160, 87750) in the north

and the first grid, with its outer rows half a pitch inside the strip, left the strip's edges 17.9 um from a cluster.
With segments handled at each height and the grid drawn from edge to edge, the first pitch served::

    spare_cells: lattice pitch 15.0 um, 67 clusters, farthest free site 13.20 um
    spare_cells: 67 clusters of 18 cells, 1206 in all

Placement
=========

Timing is that of ``make place-report`` (the func constraints with their 5% derates and uncertainty, the scan flops and clock gates in place, ideal clocks), against r07, the placement of release 1.1's frozen RTL; the placement timing of r12, release 1.1's own run, was not recorded, so r07's stands for it.

=====================================  ==========================  ==========================
figure                                 r07 (release 1.1's RTL)     r17
=====================================  ==========================  ==========================
setup at SS, clk_in                    +2.5 ps                     +6.2 ps
setup at SS, clk_div2 / clk_div4       +308.2 / +262.4 ps          +308.1 / +258.4 ps
setup at SS, pclk                      +2,213.7 ps                 +2,260.2 ps
standard cells                         48,349                      49,527, of which 1,206 spare
=====================================  ==========================  ==========================

Hold is not repaired at placement (r17: -6.9 ps at FF, as in earlier placements), and the hold sessions after the tree take it.

``scripts/check_spares.py`` on the placed database passed every item: 67 complete clusters, 1,206 spare cells (2.44% of 49,527 standard cells), every input on a tie of its cluster, no spare flop on a chain, the farthest of 115,016 sampled free sites 13.20 um from a cluster, the farthest logic cell 13.15 um, and no spare cell moved or resized since ``3_2_place_iop``.
At global placement the logic cells are not yet legalized, and one inverter in the halo of A(2) lay 31.4 um from a cluster, so CI judges the free sites there.
The spare cells' leakage at SS (``make spare-power``) is 11.8 uW of the block's 2,305 uW under default activity.
Sign-off's early checks passed on the globally placed database, and its structure, equiv and rtl checks on the placed one (``-D layout=3_place``), with the spare flops and their tied clocks in the netlist.

.. image:: r17_place.png

The picture shows the placed cells by unit, the SRAMs in grey and the spare clusters in green.
