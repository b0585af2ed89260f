=================================
dragontail-cdr integration manual
=================================

dragontail-cdr is delivered as one flat hard block, ``dragontail_cdr``, of 233.226 x 145.800 um in ASAP7.
An acquisition ASIC carries four of them, one for each input channel, each with its own ADC word, TIE stream and APB slave.
Each figure below names the run that gave it: r27, release 2.1's signed-off layout, or an earlier run: r08, the first full pass to GDS and sign-off, r10, the first closure run, r12, a closure run of release 1.1, or r24, release 2.0's signed-off layout.
Figures of earlier runs stand where r27 has not been read for them.

Views
=====

The views are written from the final database by ``make views`` into ``build/views/``.
Every timing view is written in an OpenROAD session of its own corner, so that the fast view never takes the slow corner's clock-to-output.
SS is 0.63 V at 100 C, FF the kit's fast corner.

=====================================  ====================================================================
file                                   content
=====================================  ====================================================================
``dragontail_cdr.gds``                    layout, a copy of the final GDS
``dragontail_cdr.lef``                    abstract: outline, pins on their edges and layers, obstructions
``dragontail_cdr_func_ss_max.lib``     late timing model of mode ``func`` at SS, for max (setup) analysis
``dragontail_cdr_func_ss_min.lib``     early timing model of mode ``func`` at SS, for min (hold) analysis
``dragontail_cdr_func_ff_max.lib``     late timing model of mode ``func`` at FF
``dragontail_cdr_func_ff_min.lib``     early timing model of mode ``func`` at FF
``dragontail_cdr.v``                      final netlist without supply pins
``dragontail_cdr.pg.v``                   final netlist with supply pins
``dragontail_cdr_ss.spef``                parasitics for SS
``dragontail_cdr_ff.spef``                parasitics for FF
``dragontail_cdr_func_ss.sdc``         constraints of ``func`` at SS, every port delay a number
``dragontail_cdr_func_ff.sdc``         constraints of ``func`` at FF
``dragontail_cdr_shift_ss.sdc``        constraints of ``shift`` at SS
``dragontail_cdr_shift_ff.sdc``        constraints of ``shift`` at FF
=====================================  ====================================================================

No view is kept in the repository, because each follows the final database of the run that built it.

The kit has one set of extraction rules, so the SS and FF parasitics are the same extraction, written once for each corner.
Both netlists leave out tap, filler and decap cells, which have no logic.

The mode constraints (constraints/func.sdc and shift.sdc) count port delays from a register near the mean clock arrival.
The written SDC replaces each such reference by that register's clock arrival at the corner, which is why there is one file for each mode and corner.
It sources nothing and names only ports, pins and cells of the netlist.
Its header lines give the reference registers and their arrivals.
Where a bound that ignores clock latency (the pclk crossings) reaches an output, the written SDC adds a bound of its own for that output, so that its required time is the same as with the reference register.

Targets
-------

=====================  =================================================================================
target                 what it does
=====================  =================================================================================
``make views``         writes every view from ``6_final.odb`` and ``6_final.gds``; it does not run the flow
``make views-check``   reads every view back and compares, see below; fails on any item
``make views-cases``   runs the read-backs on spoiled views from tests/cases/flow; each must fail
``make views-copy``    copies the LEF and Liberty views into ``views/`` of the working tree
=====================  =================================================================================

``make views-check`` reads back each view with the tool that uses it, one corner a session:

- the netlist is linked against the kit's and the SRAMs' Liberty, with no cell left unlinked,
- the SPEF annotates it, and no driver with a load is left without parasitics (in r08, 771 drivers have neither load nor wire: unread input ports, unused macro outputs and the clock tree's dummy loads),
- each mode's SDC is read on the netlist without a warning, and its port slacks equal those of the mode's own SDC on the database within 1 ps,
- the LEF is read beside the kit's technology, cell and SRAM LEF, its size is the die, every port has a pin on an edge on M1 to M7, VDD and VSS are on M9, and M1 to M7 are obstructed,
- each timing model pair, the late one read with ``-max`` and the early one with ``-min`` and instantiated in a wrapper with the port constraints of ``func``, gives port slacks within 5 ps of the block's own with its derates.

Outline and pins
================

The block is a rectangle of 233.226 x 145.800 um (34,004 um2), origin at the south-west corner, of class BLOCK (r08 LEF).
Its 12 SRAM macros lie in a row along the south edge, and the logic in a band along the north edge.

=========  =====  ========================================================  ========================
edge       layer  ports                                                     span along the edge (um)
=========  =====  ========================================================  ========================
west       M4     ``rst_n``, ``record_start``, ``adc_valid``, ``adc_data``  y 92.832 to 105.312
east       M4     ``tie_tready``, ``tie_tvalid``, ``tie_tlast``,            y 87.648 to 94.752
                  ``tie_tkeep``, ``tie_tdata``
north      M5     ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``     x 66.720 to 69.888
north      M5     ``pclk``, ``presetn``, APB                                x 112.224 to 120.096
north      M5     ``clk_in``                                                x 227.232
=========  =====  ========================================================  ========================

``clk_in`` sits at the north-east corner, 6 um from the east edge, and ``pclk`` in the middle of the north edge.
Pins are 0.024 um wide and 0.084 um deep and stand 0.096 um apart, so the top needs a free track on the pin's layer for every pin along these spans.
There are no pins on the south edge.

Clocks
======

clk_in enters at the north-east corner and runs along a trunk to a root in the middle of the logic band, where the clk_in root buffer and both divider gates sit.
clk_div2 and clk_div4 exist only inside the block, and no port is timed against them.

Insertion delay
---------------

The Liberty views carry the spread of the clock's arrival at the block's registers as minimum and maximum clock tree paths.
Sign-off gives the mean arrival of each clock at its registers.

.. generated by scripts/integration_tables.py from the views of r27

All figures in the table are from r27.

=========  ======  ================================  =========================  =====================
clock      corner  Liberty, rise min to max (ps)     reference register (ps)    sign-off mean (ps)
=========  ======  ================================  =========================  =====================
clk_in     SS      312.0 to 346.2                    311.6 early, 355.9 late    333.8
clk_in     FF      214.8 to 240.7                    215.2 early, 245.3 late    230.3
pclk       SS      236.3 to 251.5                    231.7 early, 266.6 late    249.2
pclk       FF      152.8 to 162.2                    149.2 early, 170.0 late    159.6
=========  ======  ================================  =========================  =====================

The divided clocks arrive at 326.0 ps (clk_div2) and 334.1 ps (clk_div4) at SS and 222.5 and 229.8 ps at FF, all r27.

pclk's latency is padded on purpose: in ``shift`` the APB clock mux passes clk_in, and the flow pads the mux output with tree buffers until the APB registers' mean arrival is the clk_in family's, so that scan paths between the APB chain and the others hold (implementation flow, Hold); in ``func`` the padding costs only APB clock latency.
The four engines are built from the same views, so their insertion is equal and the top balances them by delivering clk_in to the four ``clk_in`` pins with its own skew.
A top register that exchanges data with an engine sees the engine's registers the sign-off mean above after the edge at the engine's ``clk_in`` or ``pclk`` pin.
The difference between the corners can be matched only by a top tree of similar cells and wires, so a top register placed right at the pin is early by the whole insertion.

Port budgets
============

The block assumes the budgets below, counted from the mean clock arrival at its own port registers (specification, Budgets).
The written SDC resolves each budget to a window at the pins by the arrival of a reference register near that mean, one file for each mode and corner.
Every input is driven by a BUFx4_ASAP7_75t_L and every output drives 5 fF.
Every output comes straight from a register and every input feeds registers only (interface description, Ports).

.. generated by scripts/integration_tables.py from the views of r27

The resolved figures are those of the written SDC of r27.

================================  ======  ========  ==================  ========================================
ports                             clock   block's   input, max / min    resolved at SS / FF, from the edge at
                                          share     (ps)                the clock pin (ps)
================================  ======  ========  ==================  ========================================
``adc_data``, ``adc_valid``,      clk_in  488.9     400 / 0             755.9 / 311.6 and 645.3 / 215.2
``record_start``
``tie_tready``                    clk_in  443.9     445 / 0             800.9 / 311.6 and 690.3 / 215.2
``apb_paddr``, ``apb_psel``,      pclk    3,000     2,000 / 0           2,266.6 / 231.7 and 2,170.0 / 149.2
``apb_penable``,
``apb_pwrite``, ``apb_pwdata``
``scan_in``, ``scan_en``,         clk_in  533.3     355.6 / 0           711.5 / 311.6 and 600.9 / 215.2
``test_mode``
================================  ======  ========  ==================  ========================================

================================  ======  ==================  ========================================
ports                             clock   output, max / min   resolved at SS / FF (ps)
                                          (ps)
================================  ======  ==================  ========================================
``tie_tdata``, ``tie_tkeep``,     clk_in  445 / 0             89.1 / -311.6 and 199.7 / -215.2
``tie_tvalid``, ``tie_tlast``
``apb_prdata``,                   pclk    2,000 / 0           1,733.4 / -231.7 and 1,830.0 / -149.2
``apb_pready``,
``apb_pslverr``
``scan_out``                      clk_in  355.6 / 0           -0.3 / -311.6 and 110.3 / -215.2
================================  ======  ==================  ========================================

In ``func`` the case analysis holds ``scan_en`` and ``test_mode`` at 0, so these two reach no timed path and the port delays that the func SDC sets on them constrain nothing.
``scan_in`` and ``scan_out`` are timed in ``func`` too, into the SI pins and from the last flip-flop of each chain, though the block uses them only in ``shift``.

.. generated by scripts/integration_tables.py from the views of r27

The top must therefore:

- bring the ADC word and ``record_start`` to the pins no later than 400 ps after the engine's mean clk_in arrival, and change them no earlier than that arrival, so with SS numbers between 312 and 756 ps after the clk_in edge at the engine's pin,
- drive ``tie_tready`` within 445 ps of that arrival, so with SS numbers between 312 and 801 ps after the clk_in edge at the engine's pin, and capture the stream within 445 ps of the pins,
- give the APB 2.0 ns on each side of the block, against pclk, so with SS numbers its inputs arrive between 232 and 2,267 ps after the pclk edge at the engine's pin,
- in ``shift``, give every data port 4.0 ns of the 10 ns shift period, from clk_in.

``rst_n`` and ``presetn`` are asynchronous.
The block bounds their assertion by one clk_in period (888.9 ps) and one pclk period (5 ns) from the pin, and has no hold relation for them.
pclk is asynchronous to clk_in, and the block crosses between them through its own synchronisers only.

Resets
======

Both resets are active low, assert asynchronously and are released through synchronisers (specification, Reset release).
Both clocks must run while their reset is low, because every flip-flop except those of the synchronisers is reset synchronously, and the divider gates pass every clk_in pulse during reset so that the divided domains are reset too.
The four-state simulation holds ``rst_n`` low for 40 clk_in cycles and finds every control output known from the 16th.

The order of release is:

#. ``rst_n`` rises; two clk_in edges later the clk_in reset is released and the phase counter starts, so the gates divide from the next edge,
#. the clk_div2 and clk_div4 resets are released by synchronisers on their own clocks, two divided edges after the clk_in reset,
#. ``presetn`` rises at any time; two pclk edges later the APB registers leave reset,
#. software reads STATUS until ``core_in_reset`` (bit 3) is 0, which the pclk domain sees two pclk edges after the clk_in reset is released, and only then writes ARM.

Either reset may be released first.
An ARM or ABORT while the clk_in family is in reset completes with PSLVERR and changes nothing.

A reset of one side alone (specification, Resets of one side):

==========================  ======================================================================================
reset                       effect
==========================  ======================================================================================
``rst_n`` alone             disarms the block, frees both halves, empties the TIE store, clears the counters and
                            drops a record in progress without a trailer, and the stream drops a packet in progress;
                            a command in flight is withdrawn and ``request_lost`` is set; the APB registers keep
                            their contents, and ``core_in_reset`` reads 1 from the next pclk edges on
``presetn`` alone           returns the APB registers to their reset values and clears ``request_lost``; the
                            clk_in family keeps its pending set, shadows and parameter sets, so a running record
                            ends with its own configuration and the block stays armed; the configuration hold
                            register has no reset, so a command in flight either completes with its settings or
                            is not acted on
==========================  ======================================================================================

In the RTL, ``rst_n`` clears the clk_in reset synchroniser (``u_clkgen.u_sync_rst_in``) and the pclk view of it (``u_apb_regs.u_sync_core_ok``), and the clk_in reset clears the synchronisers of the divided resets.
``presetn`` clears only the pclk reset synchroniser (``u_clkgen.u_sync_rst_p``).
The handshake lines are cleared by neither, so each side acts on the other's line only after it has seen it low once.

With one ``rst_n`` for all four engines, their dividers start in step only if its release reaches the four synchronisers in the same clk_in cycle.
No port carries a divided clock, so a phase difference between engines shows only as a latency that differs by a few clk_in cycles.

Test mode and scan
==================

With ``test_mode`` at 1 both divider gates pass every clk_in pulse and the APB clock mux selects clk_in, so clk_in clocks every scan flip-flop (specification, Test mode).
``scan_en`` at 1 shifts.
Shift runs at 100 MHz (mode ``shift``, 10 ns), and every data port has 40% of that period.

The block has 16 chains, stitched after global placement by flow/scan_stitch.tcl.
Each chain holds flip-flops of one functional clock only, runs south along the west half of its strip and back north along the east half, and so starts and ends near the scan pins on the north edge.
Scan flip-flops are SDFH cells, which have only an inverted output, so every chain inverts between stages.
The reset synchronisers are not scanned, and a synchroniser's two stages stay next to each other in a chain.

==========  ======  ===========================
clock       chains  flip-flops per chain (r27)
==========  ======  ===========================
clk_in      7       434 or 435
clk_div2    6       389 or 390
clk_div4    2       452 or 453
pclk        1       307
==========  ======  ===========================

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``, 6,588 flip-flops in all (r27, the flow's scan chain report).
The chains are assigned to ports by the position of their strips, so the clock of a given port index follows the placement (in r27 the pclk chain ends at ``scan_out[6]``, on an APB read-data register).
The top can join the four engines' chains or bring them out separately; either way each engine's chains are clocked by its own ``clk_in`` pin.

``scan_en`` reaches the 6,607 SE pins through a buffer tree of 8 levels with at most 62 loads a net (r12 placement).

.. generated by scripts/integration_tables.py from the views of r27

In ``shift`` every input has a minimum input delay of 0 from the mean clk_in arrival at the block's port registers, so the top must keep ``scan_in`` and ``scan_en`` stable until that arrival, which the written SDC of r27 resolves to 214.8 ps after the clk_in edge at the block's pin at FF and 312.4 ps at SS.
``scan_en`` is timed in ``shift`` like the other data ports, from its pin to the SE pins of every scan flip-flop (worst setup +4,628.3 ps at SS in r27, into an SE pin), and ``test_mode`` is static and timed in neither mode, so the top must set it before a test starts and hold it.
The block's own margin on these requirements is its hold slack in ``shift``, +14.2, +9.6 and +4.7 ps at SS, TT and FF in r27; at SS and TT the worst path runs from ``scan_in[0]`` into the first flip-flop of its chain, and at FF it is a scan hop inside the block.
Flat timing at the top reads hold inside a block a few picoseconds worse than the block alone, so the top should not spend this margin.

Power
=====

The supply pins VDD and VSS are on M9 (r08 LEF): eleven straps of each rail, 1.6 um wide at a 21.6 um pitch, across the full height of the block.
The top connects to them on M9 only, because M8 and M9 are obstructed over the block.

=====================================  ==================  =====================================
figure                                 r08                 note
=====================================  ==================  =====================================
power at SS on the sign-off workload   92.9 mW             clk_in at 888.9 ps; r24 92.4 mW, r27 92.5 mW
of which the 12 SRAM macros            76.7 mW             estimate, see below
of which leakage                       2.8 mW
of which clock network                 6.7 mW
four engines                           371.4 mW
static IR drop on each rail            1.54% (9.7 mV)      fed at the M9 pins, limit 3%; r24 1.68%, r27 1.61% (10.2 mV)
=====================================  ==================  =====================================

The SRAM figure is an estimate: the project's own 6 mW for each 256x128 and 3 mW for each 256x64 macro (specification, Power grid), added to the internal power of the typical-only SRAM view.

The block's drop is computed with its M9 pins as ideal sources.
Drops add along the supply path, so the 3% limit holds for the sum of the top's drop from the bumps to these pins and the block's own.
With 1.61% used inside the block in r27, 1.39% (8.7 mV at 0.63 V) remains for the top's grid and bumps at each engine, at the block's 92.5 mW.

Routing and keep-out
====================

Signals and clocks inside the block are routed on M1 to M7 only, and M8 and M9 carry its power mesh.
The LEF obstructs M1 to M9 over the whole outline, so the top routes nothing across the block and reaches it only at the pins on its edges and at the M9 supply straps.
Feed-throughs between engines must go around the blocks.
The top must keep its own cells, blockages and wires clear of the pin spans listed above on M4 (west and east) and M5 (north).

Timing models
=============

The Liberty views start from OpenSTA's ``write_timing_model`` on the extracted block, one corner a session, from the ``func`` constraints with no driving cell on the clock ports, because the tool would count that cell into every arc.
That raw model is not usable as written.
The table gives its port slack less the block's, over the 286 ports with a port delay in ``func`` other than the scan ports, in r08, so a positive figure is optimism in the model.

=======  =======  ===============  ===============  ===============  ===============
corner   block    input setup      input hold       output setup     output hold
=======  =======  ===============  ===============  ===============  ===============
SS       derated  +8.4 to +34.8    +11.5 to +35.1   -2.9 to +9.5     +35.3 to +56.4
SS       nominal  -7.9 to -1.1     +1.2 to +7.9     -14.1 to -12.9   +24.8 to +34.3
FF       derated  +4.8 to +20.9    +6.6 to +20.9    0.0 to +8.3      +18.6 to +32.8
FF       nominal  -4.2 to -0.6     +0.7 to +4.1     -6.6 to -6.0     +12.0 to +18.7
=======  =======  ===============  ===============  ===============  ===============

Two causes show in these figures.
The arcs leave out the derates of the mode (5% on cells and nets, 10% on the SRAMs), and the input arcs agree within 8 ps with the block timed without them.
Each output has one clock-to-output arc, which serves setup and hold alike, so output hold reads up to 56.4 ps high at SS.

``make views`` therefore reads the raw model back in a wrapper under the model's constraints and shifts each port's arcs by the difference between the block's slack with its derates and the raw model's slack (``flow/model_calibrate.py``):

- an input's setup and hold constraints, by its setup and its hold difference, in both models,
- an output's clock-to-output delays, by its setup difference in the late model and by its hold difference in the early one.

The late model is for max (setup) analysis and the early one for min (hold) analysis; in OpenSTA, ``read_liberty -max`` and ``read_liberty -min``.
Either one alone is optimistic on the other side: the late model gives output hold up to 56 ps high at SS, the early one output setup up to the same.
The shift is exact at the port constraints of the model's SDC (the written SDC of the corner, with its port loads and driving cells) and is carried unchanged to the other load points of an output's table, which no check has compared with the block.
Clock ports keep their clock-tree arcs.
In ``func`` the scan ports reach chains of the divided clocks and of pclk, which the model relates to clk_in, so they keep their raw arcs, are left out of the comparison and must not be timed from the model.
The unused APB address bits 1:0 and data bits 31:24 reach no cell and have no arc.

The views are written from release 2.1's final database. On it (r27) the largest shift is 54.2 ps at SS and 32.2 ps at FF, on 271 ports, and ``make views-check`` passes 7 of 7 items and finds the 542 port slacks of both models within 0.0 ps of the block's with derates, at both corners.
That comparison is made under the same constraints as the shifts, so it shows that the written files, read with ``-max`` and ``-min``, give the block's figures, and not that they hold at other port loads or input transitions.
The Liberty area (the cells and macros, 21,391 um2) is not the outline.

SRAM models
===========

The 12 SRAM macros have only a typical view.
Timing at SS and FF uses it with a 10% derate instead of 5%, and the macros' clock-to-output is 218 ps in that view.
No port path passes a macro, because every output comes from a register and every input feeds registers, so the port budgets and the timing models do not rest on the SRAM views.
The block's internal closure does, and so does the power and the static drop, of which the macros are 83%.
In r08 hold at FF missed by -11.5 ps at three macro address inputs, which rests on the same view.
Since r10 the flow gives the SRAM clock pins 20 ps more hold margin; in r27 hold at FF is met with +4.7 ps in func.
