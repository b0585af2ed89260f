==================================
dragontail-cdr block specification
==================================

dragontail-cdr is the clock-recovery and time-interval-error (TIE) engine of one input channel of an oscilloscope acquisition ASIC.
It takes one word of sixteen 8-bit ADC samples per clk_in cycle, finds the hysteresis-qualified edges of the waveform, times each edge to 1/64 sample, and stores records of up to 4,096 edges.
A second-order golden PLL then runs over each record and produces one 16-bit TIE per edge, which leaves the block as an AXI4-Stream packet on clk_in.
The block is the flat level ``dragontail_cdr``, implemented in ASAP7 at 1.125 GHz with 12 fakeram macros.

The ports and the register map are given in the interface description.
This document gives the function, the clocking, the pipeline, the floorplan and the budgets, and every rule that verification needs.

Function
========

Samples and words
-----------------

A word holds sixteen unsigned 8-bit samples.
Sample 0, the earliest, is ``adc_data[7:0]`` and sample 15 is ``adc_data[127:120]``.
A word is taken in every clk_in cycle in which ``adc_valid`` is 1.
A cycle with ``adc_valid`` at 0 carries no samples, and the sample sequence continues with the next valid word as if the gap were not there.
The word count of a record, the hysteresis state, the last sample and the carried crossings all hold through such a cycle.

In what follows, s[j] is a sample and s[j-1] the one before it in the sample sequence, which for sample 0 is sample 15 of the previous valid word.

Levels and hysteresis
---------------------

Three programmable 8-bit levels ``lower``, ``mid`` and ``upper`` qualify edges.
A configuration is usable only when lower < mid <= upper.

The hysteresis state goes high at a sample that reaches the upper level (s[j] >= upper) and low at a sample that reaches the lower level (s[j] <= lower).
A sample between the two levels keeps the state of the sample before it.
The state is 0 after a reset of the clk_in family.

A rising edge is qualified at the sample where the state goes from 0 to 1, and a falling edge at the sample where it goes from 1 to 0.
The word that contains that sample is the qualifying word of the edge.

Mid-level crossings
-------------------

The mid-level comparison is b[j] = (s[j] >= mid).
A rising crossing lies at sample j when b[j-1] = 0 and b[j] = 1, that is s[j-1] < mid <= s[j].
A falling crossing lies at sample j when b[j-1] = 1 and b[j] = 0, that is s[j-1] >= mid > s[j].
The two definitions are complements of each other, so crossings of the two polarities alternate.
Every comparison of a sample with a level is made once, when its word is compared, with the levels in use at that time, so b[j-1] for sample 0 is the value its own word gave.
The first sample after a reset of the clk_in family has no sample before it and is never a crossing.

A rising edge is timed at the last rising crossing at or before its qualifying sample, and a falling edge at the last falling crossing at or before its qualifying sample.
Because s >= upper >= mid at a rising qualification and s <= lower < mid at a falling one, such a crossing exists once b has taken both values, and each crossing times at most one edge.
The crossing can lie in an earlier word (a slow edge), so the sample pair, the sample index and the age in valid words of the last crossing of each polarity are carried across words.
After a reset of the clk_in family no crossing is carried, and an edge with no crossing is dropped.

Edge time
---------

For a crossing at sample index i (0 to 15) of word w of a record, with den the absolute difference of s[i] and s[i-1], and num = s[i] - mid for a rising crossing or num = mid - s[i] for a falling one, the fraction is

    q = floor(64 * num / den)

which lies in 0 to 63 for a rising crossing and in 0 to 64 for a falling one (q = 64 when s[i-1] = mid).
The time of the edge, in units of 1/64 sample from the record's first sample, is

    T = 1024 * w + 64 * i - q

An edge is kept only when both samples of its crossing pair belong to the record, that is when w > 0, or w = 0 and i >= 1.
Every other edge is dropped before compaction and does not count towards the limit N below.
With this rule T is never negative and is below 2^25.

Times of successive edges in a record never decrease, because each edge's crossing lies after the qualifying sample of the edge before it.
Two successive edges can have equal times (s[j-1] < mid = upper = s[j] followed by s[j+1] <= lower).

Compaction
----------

A word can qualify up to 16 edges.
Only the first N kept edges of a word, in time order, are captured, where N is the parameter ``CROSSINGS_PER_WORD`` (6).
A word that qualified more than N kept edges sets the dropped flag in each of its captured entries and counts once in the dropped-words counter.

Entry format
------------

Each captured edge becomes a 32-bit entry.

===========  ==============================================================
bits         content
===========  ==============================================================
31           valid, always 1 in a stored entry
30           polarity, 1 for a rising edge
29           dropped flag: the qualifying word had more than N kept edges
28:25        zero
24:0         T as one unsigned number, so that bits 24:10 are its word count, 9:6 its sample index and 5:0 its fraction
===========  ==============================================================

Records
=======

Start
-----

A record starts at an accepted ``record_start``.
``record_start`` is sampled with its word and is accepted only when all of the following hold in that cycle:

- ``adc_valid`` is 1,
- the block is armed,
- no record is being captured,
- the clk_in cycle is not one of the three cycles after the cycle of the previous record's last word, or after the cycle in which an ABORT ended it (dead time),
- the next half of the edge store is free.

Every other cycle with ``record_start`` at 1 is ignored and counts once in the ignored-starts counter.
The word that carries an accepted ``record_start`` is word 0 of the record.
Records take the two halves of the edge store in turn, A first after a reset.

The dead time keeps at least one empty clk_div2 cycle between the last entries of one record and the first entries of the next, so the packer can write the last partial row of the first record before the second one writes.

End
---

A record ends after the first of these, in word order:

================  ===========  ================================================================
cause             code         rule
================  ===========  ================================================================
edges             0            the 4,096th entry is captured; later edges of that word are dropped
words             1            word 32,767 of the record has been taken
abort             2            an ABORT command reaches the clk_in family
================  ===========  ================================================================

When edges and words end a record in the same word, the cause is edges.
An ABORT ends the record before the next word that has not yet entered capture, so a record always contains at least its first word.
The end of a record travels down the entry pipeline as a marker behind the record's last entries.
The edge store side declares the half full, with its entry count, its cause and its dropped flag, only after the last row of the record has been written.

Armed state
-----------

An accepted ARM command arms the block.
The block stays armed until an ABORT command or a reset of the clk_in family, so a single ARM serves any number of records.
An ABORT always disarms the block.
An ABORT while a record is being captured also ends that record, which then gets its trailer with cause abort.
An ABORT while no record is being captured only disarms the block and sends no trailer.

Halves, loop and TIE store
--------------------------

A half is free, capturing, full or in the loop.
The clk_in side claims a free half when it accepts a record, the clk_div2 side declares it full after the last row write, and the loop releases it when it has read the last entry.
A full half goes to the loop once the TIE store is empty, in the order the records were captured.
The loop hands the TIE store to the stream when it has written the last TIE of the record, and the TIE store is empty again when the stream's trailer beat has been accepted.
Capture of the next record into the other half overlaps the loop and the stream.

An empty record (no entries) still goes through the loop and the stream, and its packet is a trailer beat alone.

Configuration
=============

Settings
--------

The levels, the gains ``kp`` and ``ki`` and the nominal UI are written over APB and are used only after an ARM command.
Writing the nominal UI starts a serial divider that computes the reciprocal

    R = floor(2^40 / ui)

where ``ui`` is the 24-bit register value, the nominal UI in units of 1/16,384 sample (1/64 sample with eight fraction bits).
A usable UI lies between one sample (ui = 16,384) and ui = 2^24 - 1, so R lies between 65,536 and 2^26 and fits 27 bits.
A UI write while the divider is busy restarts it.

From release 1.2 an APB access outside the map, or a write to a read-only register, completes with PSLVERR in the normal response cycle and changes nothing, and a read outside the map returns 0 (interface description, Access errors).
Release 1.1 completed both without an error.

ARM
---

An ARM command copies the levels, gains, ui and R into the configuration hold register and sends them to the clk_in family by a four-phase request and acknowledge.

- An ARM written while the divider is busy, or while an earlier command is still in flight, is held with ``apb_pready`` low until both are done.
- An ARM completes with PSLVERR, and changes nothing, when ui is below 16,384 (UI 0 included) or the levels break lower < mid <= upper.
- An ARM or ABORT while the clk_in family is in reset completes with PSLVERR and changes nothing.

On the clk_in side the request loads all settings into one pending set in a single cycle.
When a record is accepted, its levels and its loop parameters (ui, R, kp, ki) are both taken from the pending set as it stands in that cycle, the levels into the capture's shadow and the loop parameters into the parameter set of the claimed half.
The shadow levels therefore never change while a record is being captured, and every record is captured and processed with the settings of exactly one ARM.
While no record is being captured the front end uses the pending set's levels, so the hysteresis state is already settled under them when a record starts.
A record that ends at its edge limit keeps its levels in use through the dead time after it, because its end is known only a few cycles after its last word.

Resets of one side
------------------

``rst_n`` resets the clk_in family (clk_in, clk_div2, clk_div4) and ``presetn`` the pclk domain.
Both assert asynchronously and are released through synchronisers.

While the clk_in family is in reset, as seen by the pclk domain through a synchroniser that asserts asynchronously and releases on pclk, a request in flight is withdrawn and the lost-request status bit is set, ARM and ABORT complete with PSLVERR, and the stream holds ``tie_tvalid`` low.
Because the pclk view asserts asynchronously, a reset pulse of any width is seen.
After a reset of either side, that side acts on the other side's request or acknowledge line, or raises its own, only after it has seen the other side's line low once.
No request from before a reset is therefore acted on after it.

A reset of the clk_in family alone disarms the block, frees both halves, empties the TIE store, clears the counters and drops any record in progress without a trailer.
Register state of the pclk domain survives it.

A reset of the pclk domain alone returns the registers to their reset values and clears the lost-request bit.
The clk_in family's pending set, shadows and parameter sets survive it, so a running record finishes with its own configuration and the block stays armed.
The configuration hold register has no reset, so a request in flight during ``presetn`` either completes with the settings it carried or is not acted on.

Status counters and flags of the clk_in family reach the pclk domain as snapshots over a second four-phase handshake that runs continuously.
The age of a snapshot when it is read is bounded in the interface description (Register map).

Golden PLL
==========

Formulation
-----------

The loop works in units of the recovered UI, so the frequency state enters once per edge.
Per edge k of a record, with t(k) the time field of its entry, all quantities are integers:

==============  ===========  =================================================
quantity        unit         definition
==============  ===========  =================================================
d               1/64 sample  t(k) - t(k-1), 25 bits, never negative
s               2^-16 UI     min(floor(d * R / 2^16), 2^32 - 1)
w               2^-20 UI     floor(s * g / 2^20) mod 2^20
D               2^-20 UI     (r + w) mod 2^20, with r taken as 20-bit two's complement
e               2^-20 UI     D read as a signed 20-bit number, in [-0.5, 0.5) UI
r (next)        2^-20 UI     e - floor(e * kp / 2^8)
g (next)        2^-24        min(max(g - floor(e * ki / 2^12), 2^23), 3 * 2^23)
==============  ===========  =================================================

Here r is the offset of the previous edge from its recovered clock edge and g is the number of recovered UIs per nominal UI.
The proportional gain is kp/256 and the integral gain is ki/65,536.
The integer part of D is the bit count and is not kept, so no accumulator grows with the record.
A step longer than 65,536 UI saturates s, and g is held to the range 0.5 to 1.5.

The first edge of a record (k = 0) sets r = 0 and g = 2^24 (1.0) and gives a TIE of 0.

TIE
---

The TIE of edge k (k >= 1) is e converted to time with the recovered UI, using the g from before the update of that edge:

    u = floor(e * (2^25 - g) / 2^24)

    tie = floor(u * ui / 2^28)

which is e * UI * (2 - g) in 1/64 sample, within 1e-4 of e * UI / g for g within 1% of 1.
The result saturates to the signed 16-bit range -32,768 to 32,767.
A positive TIE means the edge came late.

The reference model uses exactly these equations and the RTL matches it bit for bit.

Timing of the loop
------------------

The loop takes one edge per clk_div4 cycle.
The step d and its scaling to s lie ahead of the recurrence, and the TIE conversion lies after it.
The recurrence itself (the product s * g, the add and the slice, then the two gain products and their adds) closes in one clk_div4 cycle.

Output stream
=============

A record leaves as one packet on the TIE stream: ceil(count / 4) data beats followed by one trailer beat.
Data beat b carries TIE 4b + lane in ``tie_tdata[16*lane+15:16*lane]`` for lane 0 to 3, and ``tie_tkeep`` marks the bytes of the lanes that hold a result.
The trailer beat has ``tie_tlast`` at 1, ``tie_tkeep`` at all ones and carries the entry count and the end cause.
The bit layout is in the interface description.
The stream follows the AXI4-Stream handshake, so ``tie_tdata``, ``tie_tkeep`` and ``tie_tlast`` hold while ``tie_tvalid`` is 1 and ``tie_tready`` is 0.

Clocks and resets
=================

Clock domains
-------------

=========  ==========  ============  ====================================================
clock      frequency   period        source
=========  ==========  ============  ====================================================
clk_in     1.125 GHz   888.9 ps      port, from the sampling PLL, north-east corner
clk_div2   562.5 MHz   1,777.8 ps    clock gate on clk_in, every second pulse, 25% duty
clk_div4   281.25 MHz  3,555.6 ps    clock gate on clk_in, every fourth pulse, 12.5% duty
pclk       200 MHz     5,000 ps      port, asynchronous to the others
=========  ==========  ============  ====================================================

A two-bit phase counter on clk_in enables the clk_div2 gate on every second edge and the clk_div4 gate on every fourth, so every divided rising edge is a clk_in rising edge and every clk_div4 edge is a clk_div2 edge.
The divided clocks are generated clocks on the gate outputs with edges {1 2 5} and {1 2 9} of clk_in.
All paths among clk_in, clk_div2 and clk_div4 are timed as synchronous single-cycle paths, register to register, with no multicycle path.
A transfer from clk_in to a divided clock is captured at the next divided edge, one clk_in period after launch.

Only pclk crossings use synchronisers (``cdr_sync``, two flip-flops).
Configuration data crosses as a held bus qualified by a synchronised request, and status crosses as a held snapshot qualified by a synchronised acknowledge.

Reset release
-------------

``rst_n`` asserts every reset of the clk_in family asynchronously.
Its release goes first to the clk_in synchroniser, whose output releases the phase counter, so the clock gates start to divide at the next clk_in edge.
The clk_div2 and clk_div4 resets are released by synchronisers clocked by the divided clocks themselves, two divided edges after the clk_in reset, and so only after the gates divide.
Their logic therefore never sees its reset release at the undivided rate.
While the clk_in family is in reset the gates pass every clk_in pulse, so synchronous resets take effect in every domain.
Every flip-flop except those of the reset synchronisers has a synchronous reset or none.

Test mode
---------

With ``test_mode`` at 1 both gates pass every clk_in pulse, the APB clock is switched to clk_in by a clock mux, and the block shifts its 16 scan chains at 100 MHz on clk_in (mode ``shift``).
Scan flip-flops are SDFH cells, which have only an inverted output, so every chain inverts between stages.
The reset synchronisers are not scanned.

Pipeline and latency
====================

Stages
------

The clk_in pipeline never stalls.
A word enters the input register, and its entries leave the interpolators eight clk_in cycles later, together with the record tags that the capture unit attached to it.
A staging register pairs two successive words for each clk_div2 cycle.
The packer merges the up to 2N entries of a pair into a row register of 16 entries with a carry, and writes one row per clk_div2 cycle to the edge store.
A partial row is written through at once and written again as it fills, so an entry reaches the store in the clk_div2 cycle after it enters the packer, or one cycle later when it falls into the carry.

Latency
-------

Latency is counted from the qualifying word at the input register to the edge-store write of the edge.
It is at most 18 clk_in cycles, including slow edges, whose crossing lies in an earlier word but which cannot be known before their qualifying word.

========================================  ==============
stage                                     clk_in cycles
========================================  ==============
input register                            1
compares, hysteresis, crossing flags      3
compaction                                2
interpolation and entry                   2
wait for the clk_div2 edge                up to 2
packer (one clk_div2 cycle)               2
row write, including one carry            4
total                                     16
========================================  ==============

Throughput
----------

At the peak, every word carries N edges and every one of them is captured, so the capture rate is N edges per clk_in cycle (6.75 G edges/s for N = 6).
The edge store takes one row of 16 entries per clk_div2 cycle, which is exactly 8 entries per clk_in cycle, so N above 8 cannot be sustained.
The loop takes one edge per clk_div4 cycle, so a full half of 4,096 edges drains in 4,096 clk_div4 cycles (14.6 us).
The first beat of a record's packet leaves at most 4 * count + 100 clk_in cycles after the later of the record's last word (or the ABORT that ended it) and the previous packet's trailer beat.

Units
=====

=============  ========  ==================================================================
unit           clock     function
=============  ========  ==================================================================
u_clkgen       clk_in    phase counter, divider gates, test bypass, pclk mux, reset synchronisers
u_frontend     clk_in    input register, 48 level compares, hysteresis, crossings, carried crossings
u_compact      clk_in    first N kept edges of a word in time order, dropped flag
u_interp       clk_in    N interpolators to 1/64 sample, entries
u_capture      clk_in    record control, pending set, shadow levels, claim of a half, counters
u_packer       clk_div2  merge of two words into rows of 16, row register with carry
u_edge_store   clk_div2  8 x fakeram_256x128 as halves A and B, loop readback
u_loop         clk_div4  golden PLL, one edge per cycle, TIE conversion
u_tie_store    clk_div4  4 x fakeram_256x64, TIE collection, drain reads
u_axis_out     clk_in    256-to-64-bit serialiser with a skid buffer, AXI4-Stream master
u_apb_regs     pclk      registers, divider, hold register, handshakes, snapshots
=============  ========  ==================================================================

SRAMs, clock gates, clock muxes and synchronisers sit behind the wrappers ``cdr_sram_256x128``, ``cdr_sram_256x64``, ``cdr_clock_gate``, ``cdr_clock_mux`` and ``cdr_sync``.
Every macro output is registered before any logic.

Store layout
------------

Entry k of a record lies in macro (k / 4) mod 4 of its half, at address k / 16, in bits 32 * (k mod 4) + 31 to 32 * (k mod 4).
A row of 16 entries is one address across the four macros of a half.
The loop reads one 128-bit word (four entries) at a time.
TIE k lies in TIE macro (k / 4) mod 4, at address k / 16, in bits 16 * (k mod 4) + 15 to 16 * (k mod 4), so one address across the four TIE macros holds 16 TIEs and the drain reads 256 bits per clk_div4 cycle.

Size
----

N was 8 at the first synthesis, which is the structural maximum, and is 6 from then on.
The first synthesis gave these counts, with the 12 macros included:

==  =================  ==========================================
N   synthesized cells  standard cells after global placement
==  =================  ==========================================
8   50,177             49,498 (and 5,172 tap cells)
7   49,305             not placed
6   47,327             not placed
==  =================  ==========================================

The clock tree, hold buffers at the macro inputs and on scan paths, and repair after the tree add about 3,000 to 5,000 cells, so N = 6 comes nearest the planned 48,000 placed instances.
The peak edge rate scales with N.
Nothing is padded or cut to reach a size.

Floorplan
=========

Outline
-------

The outline is a rectangle of 1.6:1, long side east-west.
It is sized so that standard cells fill 53% of the core area that the macros and their halos leave free, where the channels between macro pairs count with the halos because they hold only the pairs' read muxes, write fan-out and hold buffers.
With the planned 7,000 um2 of standard cells and the 14,045 um2 of the 12 macros, this gives a core near 227 x 142 um, in which the macros take about 45%.
The outline is derived from the synthesized netlist by the floorplan script and was fixed at RTL freeze, with the netlist of commit 9dcbbcc.

The macro row sets the least width of the core.
Each pair is two 16.72 um macros across a 9 um channel, and the two TIE stacks face each other across a channel of the same width, with 3 um between the backs of neighbouring groups and a 1.5 um halo at the ends, so the row is 227.2 um long and blocks 19,426 um2 with its halos and channels.
The 9 um channel holds both macros' M4 pin edges (267 pins each), the pair's read mux and about five hold buffers on each macro input, some 150 um2 of cells in 6 um of rows.

===============================================  ==================  ========================
quantity                                         plan estimate       frozen netlist (9dcbbcc)
===============================================  ==================  ========================
standard cells after synthesis (um2)             not given           6,378.5
standard cells with scan flops (um2)             7,000               6,860.1
macros (um2)                                     14,045              14,045
macros, halos and channels (um2)                 not given           19,425.6
free core area at 53% (um2)                      13,208              12,960.0
core (um)                                        227 x 142           228.906 x 141.480
die, with a 2.16 um margin (um)                  not given           233.226 x 145.800
die area (um2)                                   not given           34,004
===============================================  ==================  ========================

The free core area is the core less the macro row, and the cells with scan flops fill 52.9% of it.
The core is 1.7 um wider than the macro row and has an aspect of 1.60.
The die area of 34,004 um2 is the goal for the layout.

Macro row
---------

The macros are 84 um (256x128) and 42 um (256x64) tall, with all pins on one edge on M4, so they stay unrotated and two rows of 84 um would not fit.
All 12 sit in one row along the south edge.
From west to east there are four edge-store pairs, each pairing A(k) and B(k) with their pin edges facing a shared channel (A mirrored), and then the TIE store as two stacks of two macros facing each other across a channel.
A(k) and B(k) hold the same 128-bit slice of a row, so one write bus feeds both, and the read mux and hold buffers of each pair sit in its channel.
The two macros of a TIE stack stand 0.096 um (two M4 pitches) apart, because the lowest pin of the upper macro lies 48 nm above its edge and a wire onto it breaks the M4 spacing to the lower macro's obstruction when the two abut.

Logic band and pins
-------------------

A logic band runs along the north edge in data-flow order from west to east: front end and compaction over the two westmost pairs, interpolation, the packer over the middle pairs, the loop over the eastern pair, and TIE collection and the stream serialiser over the TIE store.
The APB registers sit in the middle of the band near the north edge.
The ADC word, ``record_start`` and ``rst_n`` are on the west edge, the stream on the east edge, APB, scan and test on the north edge, and ``clk_in`` at the north-east corner.
Signals cross the macro row on M5 to M7.

Power grid
----------

M1 and M2 follow the rails, with straps on M5 and M6, a sparse set on M7, and a mesh on M8 and M9 that carries the block's supply pins on M9.
Straps over the macro row reach the macros' M4 supply stripes.
Each 256x128 macro draws about 6 mW and each 256x64 macro 3 mW, so the macro row draws most of the static current.
The static drop limit is 3% of the supply on each rail.

Clock tree
----------

The clock enters at the north-east corner.
A trunk carries it along the logic band to a root at the band's centre, where the clk_in root buffer and both divider gates sit side by side, and three trees fan out from there on M5 to M7 wire settings.
The macros' clock pins hang on the register trees.

=========================================================  =========
target                                                     limit
=========================================================  =========
insertion from the clk_in pin, every flop and macro        420 ps
skew within each domain                                    80 ps
arrival difference at each crossing register pair          80 ps
each side of a crossing group from the group mean          25 ps
the two means of a crossing group                          20 ps
port registers from their clock's port-register mean       25 ps
=========================================================  =========

Budgets
=======

Timing is signed off at SS (0.63 V, 100 C) with 5% on-chip variation on cells and nets, and hold also at FF.
Setup uncertainty is 3% of each period and hold uncertainty 8 ps.

=========  =========  ===========  ===================================
clock      period     uncertainty  usable at SS before derates
=========  =========  ===========  ===================================
clk_in     888.9 ps   26.7 ps      862 ps
clk_div2   1,777.8    53.3         1,724
clk_div4   3,555.6    106.7        3,449
pclk       5,000      150          4,850
=========  =========  ===========  ===================================

Both recurrences are short.
The hysteresis state closes as one 2:1 multiplexer in a clk_in cycle, because the stage before computes from the samples alone whether any sample of the word decided the state and what the last decided value was.
The carried crossings close the same way.
The loop recurrence is one product, one add and one product with a two-input add, about 2 ns of the 3,449 ps.
The macros' clock-to-output is 218 ps in a typical-only view, derated by 10%.

Port budgets count from the mean clock arrival at the port registers.

================================  ==========  ========  =================
interface                         edge        clock     budget
================================  ==========  ========  =================
ADC word, ``record_start``        west        clk_in    input 400 ps
TIE stream                        east        clk_in    input and output 445 ps
APB                               north       pclk      input and output 2.0 ns
scan and test                     north       clk_in    40% of the period in ``shift``
================================  ==========  ========  =================

Every input port is driven by a BUFx4_ASAP7_75t_L and every output drives 5 fF.

Other targets
=============

- SLVT cells are at most 28% of the instances, and LVT is unrestricted.
- Routing uses M1 to M7, and M8 and M9 carry power.
- The static IR drop is at most 3% on each rail.

RTL freeze
==========

The RTL of release 2.1 is frozen at commit a42de1a.
Its reason is the stream's full rate under back-pressure (interface description, Handshake), which the bench run ``backpressure`` checks and release 2.0's RTL fails.
The access-error rule of release 1.2 (interface description, Access errors) has been in rtl/ since commit 8b87de4, the RTL of release 2.0.
A later change to rtl/ needs a reason from a timing or layout report, a review finding or a failing test, and the commit that makes it names that reason.

The RTL was first frozen at commit 9dcbbcc, whose netlist gives the outline above, and the outline stays as it was then.
Earlier releases are rebuilt from their tags, ``v1.1``, ``v1.2`` and ``v2.0``.
A change after the freeze is made in the metal layers on the final database, with the spare cells of the base layers (implementation flow, Spare cells), where they suffice.
Release 2.1's change puts a load enable on the 256 bits of the TIE store's drain register, a two-way select for each bit, where the spare clusters hold 67 AOI22 cells in all, so release 2.1 is a new layout.
