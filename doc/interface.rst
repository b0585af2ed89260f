=============================
dragontail-cdr interface
=============================

This is what the rest of the chip sees of the block: its ports, its register map, the stream format and the outcome wherever two requests can meet on one address or resource.

Ports
=====

Every output is driven straight from a register, and every input feeds registers only.

==================  =====  =====  ========  ================================================
port                dir    width  clock     function
==================  =====  =====  ========  ================================================
clk_in              in     1      -         sample clock, 1.125 GHz
rst_n               in     1      async     reset of the clk_in family, active low
adc_data            in     128    clk_in    sixteen 8-bit samples, sample 0 in bits 7:0
adc_valid           in     1      clk_in    the word carries samples
record_start        in     1      clk_in    a record starts with this word
tie_tdata           out    64     clk_in    stream data
tie_tkeep           out    8      clk_in    stream byte enables
tie_tvalid          out    1      clk_in    stream valid
tie_tlast           out    1      clk_in    trailer beat
tie_tready          in     1      clk_in    stream ready
pclk                in     1      -         APB clock, 200 MHz
presetn             in     1      async     reset of the pclk domain, active low
apb_paddr           in     12     pclk      byte address
apb_psel            in     1      pclk      select
apb_penable         in     1      pclk      access phase
apb_pwrite          in     1      pclk      write
apb_pwdata          in     32     pclk      write data
apb_prdata          out    32     pclk      read data
apb_pready          out    1      pclk      ready
apb_pslverr         out    1      pclk      error
test_mode           in     1      static    dividers bypassed, APB clock from clk_in
scan_en             in     1      clk_in    scan shift enable
scan_in             in     16     clk_in    chain inputs
scan_out            out    16     clk_in    chain outputs
==================  =====  =====  ========  ================================================

``test_mode`` and ``scan_en`` are 0 in functional operation.

No port accepts a transfer while the logic behind it is in reset.
While the clk_in family is in reset the ADC word and ``record_start`` are ignored and ``tie_tvalid`` is 0.
While the pclk domain is in reset the APB outputs hold their reset values (``apb_pready`` 0, ``apb_pslverr`` 0, ``apb_prdata`` 0), so a transfer that meets the reset waits and is decoded once the reset has ended.

APB
===

The slave follows the AMBA APB protocol with wait states and error response.
Read data, ``apb_pready`` and ``apb_pslverr`` come from registers, so every transfer takes the setup and the access cycle, with no wait state, except a held command (Commands) and a transfer that meets ``presetn``.
Only word accesses are meaningful, and the two low address bits are ignored.

Access errors
-------------

From release 1.2 the slave answers an access that the map does not allow with PSLVERR.
The error comes with ``apb_pready`` in the same cycle as any other response, so no wait state is added.

=====================================================================================  ==============================================
access                                                                                 outcome from release 1.2
=====================================================================================  ==============================================
read or write of an offset outside the map (0x028 to 0xFFC)                            PSLVERR, read data 0, nothing changes
write to RECIPROCAL, IGNORED_STARTS, RECORDS, DROPPED_WORDS or PARAMETERS              PSLVERR, nothing changes
read of CONTROL                                                                        reads 0, no error
write to STATUS                                                                        write 1 to bit 2 clears request_lost, no error
=====================================================================================  ==============================================

Every other outcome of the command table below stands.
Release 1.1 gave no error for either kind of access: an offset outside the map read 0 and ignored writes, and a write to a read-only register was ignored.
Release 1.2 added the rule as a change to release 1.1's layout, and from release 2.0 it is part of the RTL.

Register map
------------

=======  ==============  ======  ===========  ======================================================================================
offset   name            access  reset        fields
=======  ==============  ======  ===========  ======================================================================================
0x000    CONTROL         W       0            bit 0 ARM, bit 1 ABORT; reads 0
0x004    STATUS          R/W1C   see below    status bits
0x008    LEVELS          RW      0x00A08060   7:0 lower, 15:8 mid, 23:16 upper
0x00C    GAINS           RW      0x00001020   7:0 kp, 15:8 ki
0x010    NOMINAL_UI      RW      0            23:0 ui, in 1/16,384 sample; a write starts the divider
0x014    RECIPROCAL      R       0            26:0 R = floor(2^40 / ui) for ui >= 8,193, free below; valid when the divider is idle
0x018    IGNORED_STARTS  R       0            15:0 ignored record_start cycles, saturating
0x01C    RECORDS         R       0            15:0 accepted records, wrapping
0x020    DROPPED_WORDS   R       0            15:0 record words with more than N kept edges, saturating
0x024    PARAMETERS      R       N            3:0 CROSSINGS_PER_WORD
=======  ==============  ======  ===========  ======================================================================================

Bits outside the listed fields read 0, and writes to them are ignored.

STATUS bits:

=====  ==================  ===========================================================
bit    name                meaning
=====  ==================  ===========================================================
0      divider_busy        the reciprocal is being computed
1      command_in_flight   an ARM or ABORT request has not completed its handshake
2      request_lost        a command was withdrawn by a clk_in reset; write 1 to clear
3      core_in_reset       the clk_in family is in reset, as seen on pclk
4      armed               snapshot
5      capturing           snapshot
6      loop_busy           snapshot: a half is in the loop
7      stream_busy         snapshot: the TIE store holds a record for the stream
=====  ==================  ===========================================================

After ``presetn`` STATUS reads 0, except core_in_reset, which follows the clk_in family, and command_in_flight, which reads 1 until the pclk side has seen the acknowledge line low (two pclk cycles when no handshake was under way).

The counters and bits 4 to 7 are snapshots of the clk_in family, renewed continuously, and are at most 100 ns old when read.
They read 0 until the first snapshot after a reset of either side has arrived.
The counters clear on a reset of the clk_in family.

Commands
--------

A write to CONTROL with bit 0 set is an ARM, with bit 1 set an ABORT.
A write with both bits set completes with PSLVERR and does nothing.
A write with neither does nothing.
Neither of these two writes waits for the divider or for a command in flight.

=================================================================================  ==================================================================
situation                                                                          outcome
=================================================================================  ==================================================================
ARM with 16,384 <= ui, lower < mid <= upper                                        hold register loaded, request raised, completes without error
ARM with ui < 16,384 (ui 0 included)                                               PSLVERR, nothing changes
ARM with levels outside lower < mid <= upper                                       PSLVERR, nothing changes
ARM or ABORT while the clk_in family is in reset                                   PSLVERR, nothing changes
ARM while the divider is busy                                                      ``apb_pready`` low until R is ready, then as above
ARM or ABORT while a command is in flight                                          ``apb_pready`` low until the earlier handshake ends, then as above
UI write while the divider is busy                                                 the divider restarts with the new value
UI write while an ARM waits for the divider                                        the ARM waits for the new result and checks the new value
clk_in family reset while a command is in flight                                   request withdrawn, request_lost set; the command has no effect
write 1 to request_lost within a few pclk cycles of the clk_in reset that sets it  order free: request_lost ends set or clear
=================================================================================  ==================================================================

A reset of the clk_in family ends the wait of a held ARM or ABORT, whether it waits for the divider or for a command in flight, and the command completes with PSLVERR.

Order of events in the clk_in family
------------------------------------

=================================================  ==============================================================
events that meet                                   outcome
=================================================  ==============================================================
ABORT and an accepted record_start, same cycle     ABORT first: the block disarms and the record_start is ignored
ABORT and the last word of a record                the record keeps its own end cause; ABORT only disarms
ABORT with no record in capture                    disarms; no trailer
ARM during a capture                               the running record keeps its settings; the next one uses the new set
ARM and an accepted record_start, same cycle       the record uses the settings from before the ARM
ARM and record_start on a disarmed block           the record_start is ignored and counted
record_start and a half being released             order free: either the start is accepted, or ignored and counted
record_start in the three cycles after a record    ignored and counted
record_start with adc_valid at 0                   ignored and counted
edge limit and word limit in one word              cause edges
=================================================  ==============================================================

Stream
======

Packets
-------

Each record gives one packet: ceil(count / 4) data beats followed by one trailer beat.
Packets leave in the order in which their records were captured.

Data beat b (0 based):

==============  ================================================
field           content
==============  ================================================
tdata[15:0]     TIE 4b
tdata[31:16]    TIE 4b + 1
tdata[47:32]    TIE 4b + 2
tdata[63:48]    TIE 4b + 3
tkeep           bytes 2 * lane and 2 * lane + 1 set for each lane whose TIE index is below count
tlast           0
==============  ================================================

A lane that holds no TIE carries 0.
A TIE is a signed 16-bit number in 1/64 sample.

Trailer beat:

==============  ================================================
field           content
==============  ================================================
tdata[12:0]     entry count, 0 to 4,096
tdata[14:13]    end cause: 0 edges, 1 words, 2 abort
tdata[15]       dropped flag: some word of the record had more than N kept edges
tdata[63:16]    0
tkeep           0xFF
tlast           1
==============  ================================================

Handshake
---------

A beat transfers in a clk_in cycle in which ``tie_tvalid`` and ``tie_tready`` are both 1.
Once ``tie_tvalid`` is 1 it stays 1, with the beat unchanged, until the beat transfers.
``tie_tready`` may change in any cycle, and the block runs at full rate whenever it is held at 1.
A reset of the clk_in family drops a packet in progress without its trailer beat, so the stream's consumer must be reset with ``rst_n``.
