.. ----------------------------------------------------------------------------
.. interface.rst : ports, registers and ordering rules of rre
.. ----------------------------------------------------------------------------

======================
Sardonyx-RRE interface
======================

1 Ports
=======

The block ``rre`` has the ports below. Every input is sampled by a flop at the rising edge of its clock, and every
output is driven from a flop, except that ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are also forced low
while the AXI side sees the core in reset (section 3). The reset value is the value while the port's domain is in
reset.

==================  =====  ======  ===========  ===========  =======================================================
Port                Dir    Width   Clock        Reset value  Meaning
==================  =====  ======  ===========  ===========  =======================================================
``clk``             in     1                                 core clock
``rst_n``           in     1       async                     core reset, low active, at least 8 ``axi_clk`` cycles
``smp_valid``       in     1       ``clk``                   sample offered
``smp_data``        in     16      ``clk``                   [15:8] I, [7:0] Q, signed 8-bit each
``smp_chan``        in     4       ``clk``                   channel of the sample
``smp_ready``       out    1       ``clk``      0            sample taken when ``smp_valid`` and ``smp_ready``
``fb_valid``        in     1       ``clk``                   feedback word offered
``fb_data``         in     64      ``clk``                   feedback word (2.2)
``fb_ready``        out    1       ``clk``      0            word taken when ``fb_valid`` and ``fb_ready``
``out_valid``       out    1       ``clk``      0            one cycle per rendered frame
``out_data``        out    32      ``clk``      0            [31:16] I, [15:0] Q, signed 16-bit, held between frames
``axi_clk``         in     1                                 AXI clock
``axi_rst_n``       in     1       async                     AXI reset, low active, at least 8 ``axi_clk`` cycles
``s_axi_awaddr``    in     12      ``axi_clk``               write byte address
``s_axi_awvalid``   in     1       ``axi_clk``
``s_axi_awready``   out    1       ``axi_clk``  0
``s_axi_wdata``     in     32      ``axi_clk``
``s_axi_wstrb``     in     4       ``axi_clk``               byte strobes
``s_axi_wvalid``    in     1       ``axi_clk``
``s_axi_wready``    out    1       ``axi_clk``  0
``s_axi_bresp``     out    2       ``axi_clk``  0            0 OKAY, 2 SLVERR
``s_axi_bvalid``    out    1       ``axi_clk``  0
``s_axi_bready``    in     1       ``axi_clk``
``s_axi_araddr``    in     12      ``axi_clk``               read byte address
``s_axi_arvalid``   in     1       ``axi_clk``
``s_axi_arready``   out    1       ``axi_clk``  0
``s_axi_rdata``     out    32      ``axi_clk``  0
``s_axi_rresp``     out    2       ``axi_clk``  0            0 OKAY, 2 SLVERR
``s_axi_rvalid``    out    1       ``axi_clk``  0
``s_axi_rready``    in     1       ``axi_clk``
``scan_en``         in     1       both                      0 in ``func``
``scan_mode``       in     1       both                      0 in ``func``
``scan_in``         in     10      both                      chain inputs, unused in ``func``
``scan_out``        out    10      both         0            chain outputs, 0 in the RTL
==================  =====  ======  ===========  ===========  =======================================================

1.1 Sample input
----------------

A sample is taken in a cycle where ``smp_valid`` and ``smp_ready`` are both high. The upstream must hold ``smp_data``
and ``smp_chan`` stable while ``smp_valid`` is high and ``smp_ready`` low. ``smp_ready`` can fall at any time, because
the writer stalls the whole port while the next sample's channel is a full lead ahead (specification 8.2). Samples of
one channel are stored in the order taken. The samples of different channels may be interleaved, but sample n - 2 of
every channel that may be enabled must be offered before sample n (n >= 4) of any channel, from the core reset on,
whether that channel is enabled at the time or not. Otherwise the port stalls until a core reset, or until the channels
that lack their samples are disabled (specification 8.4). A round-robin upstream that streams every channel that may be
enabled meets this. A sample with ``smp_chan`` of N or above is taken, dropped and sets ``bad_channel``.

1.2 Feedback
------------

A feedback word is taken in a cycle where ``fb_valid`` and ``fb_ready`` are both high. ``fb_ready`` is low while an
epoch is in progress and during a core reset, so the link block holds its word until the engine is free.

1.3 Output
----------

``out_valid`` is high for one cycle for each rendered frame, and ``out_data`` changes only in that cycle. Frames leave
in order, each exactly once, and the first ``out_valid`` after a core reset carries frame 0. In steady state with the
input keeping up, ``out_valid`` repeats every N cycles. The output has no back-pressure.

1.4 AXI4-Lite
-------------

The port follows AXI4-Lite with one outstanding transaction. AW and W are taken together or in either order, and
``s_axi_awready`` and ``s_axi_wready`` stay low from the moment both are held until the B response has been taken.
``s_axi_arready`` is low from a read's acceptance until its R response has been taken, and while a write is in
progress. All three ready outputs are low during a core reset (section 3). The response of every access comes after the
core has performed it. At the rated clocks the response comes at most 8 ``axi_clk`` cycles after the access is
accepted, plus its wait for the memory port of at most 8 core cycles.

2 Registers and memory
======================

2.1 Register map
----------------

The registers, fields, reset values and access types are those of the specification, section 5.2, and the parameter
memory layout is that of section 5.3. Reads of reserved bits and of unmapped addresses return 0.
Revision 2 of the block adds ``STATUS`` [12] ``out_saturated`` and ``SAT_COUNT`` at 0x038 (specification, section
6.7) and reads 2 in ``CONFIG`` [7:0]. Its ports and every other register are those of revision 1.

2.2 Feedback word
-----------------

The fields of ``fb_data`` are given in the table below, from the least significant bit. Each field is signed.

=========  =======  ===========================================================
Bits       Field    Weight after projection (specification 6.6)
=========  =======  ===========================================================
[9:0]      dp_x     u_x dp_x counts 2^-21 samples
[19:10]    dp_y     as dp_x
[29:20]    dp_z     as dp_x
[39:30]    dv_x     u_x dv_x counts 2^-42 samples per frame
[49:40]    dv_y     as dv_x
[59:50]    dv_z     as dv_x
[63:60]    seq      sequence number, unsigned, compared modulo 16
=========  =======  ===========================================================

3 Requests that meet
====================

Where two requests can meet on one address or resource, the outcome is given in the table below, or the order is
stated to be free.

============================================  ==================================================================
Requests                                      Outcome
============================================  ==================================================================
Engine and AXI on the parameter memory port   The engine goes first. The AXI access waits for a free cycle, at
                                              most 8 cycles.
AXI write to the active buffer during an      A channel whose words the engine has not yet read sees the new
epoch                                         value, a channel already read sees the old one, and for the channel
                                              being read the order is free. Software writes the inactive buffer
                                              and requests a swap.
Swap request and epoch start in one cycle     The request stays pending for the next epoch. A request made before
                                              that cycle is taken by the epoch, which then uses the other buffer.
Write to ``LOOP_LATENCY``, ``CARRIER_K`` or   Acts from the next epoch start. The running epoch keeps the values
a reference frame during an epoch             that it took at its start.
Feedback word while an epoch is in progress   ``fb_ready`` is low, so the word waits at the port.
Feedback word while rendering is disabled     The word is taken, dropped, and sets ``fb_dropped``.
History write and read of one word            The writer holds the sample until the channel's read is done
                                              (specification 8.2), so an enabled channel never meets it. A tap
                                              whose word is written in the same cycle reads as zero and sets the
                                              channel's underrun flag.
Flag event and W1C write of the flag in one   The flag stays set.
cycle
Saturated sample and clearing write of        The count is 1 after that cycle (revision 2).
``SAT_COUNT`` in one core cycle
Read of ``SAT_COUNT`` while the count steps   The read returns the count of the core cycle that performs it,
                                              before that cycle's step, so seen from the AXI side it returns
                                              the old or the new value (revision 2).
Feedback word waiting and clearing write of   ``fb_waited`` stays set (revision 3).
``STATUS`` [13] in one core cycle
Read of ``STATUS`` in the cycle in which a    The read returns ``fb_waited`` of the core cycle that performs it,
feedback word starts to wait                  before that cycle's event, so seen from the AXI side it returns 0
                                              or 1 (revision 3). A read from the next core cycle on returns 1.
Write and read waiting in one ``axi_clk``     The idle port chooses at an ``axi_clk`` edge among the requests
cycle                                         valid there, a complete write before a read address, and takes the
                                              chosen one at the next edge. A read address valid alone at one edge
                                              is therefore taken at the next, even if AW and W both become valid
                                              in between.
``enable`` cleared within a frame             The frame completes and leaves, ``out_valid`` pulses for it, and no
                                              new frame starts, unless the write is performed in the cycle before
                                              a start (specification 8.4). That frame then starts and completes.
``CHAN_ENABLE`` written within a frame        The new mask applies from the first frame whose start is decided
                                              after the write, so a write performed in the cycle before a start
                                              applies from the frame after it (specification 8.4).
Core reset during a sample transfer           The skid buffer is cleared and a sample not yet written is lost.
                                              ``smp_ready`` is low until the reset ends.
Core reset during a feedback epoch            The epoch is abandoned, the engine and stepper are cleared, and
                                              ``fb_ready`` is low until the reset ends.
Core reset during an AXI transaction          A transaction accepted and not yet answered when ``rst_n`` falls
                                              completes with SLVERR and read data 0 at the second ``axi_clk`` edge
                                              after the fall (the third when the fall is close to an edge), without
                                              waiting for the core, or with OKAY at the first edge after the fall
                                              where the core's acknowledge reaches the AXI side by then. A response
                                              already presented stays until it is taken. A parameter memory write
                                              that the reset cut leaves that word with its old or its new value,
                                              and every other word unchanged.
AXI request during a core reset               ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` fall as
                                              soon as ``rst_n`` falls and stay low, so no AW, W or AR is taken,
                                              until the AXI side sees the core out of reset, two ``axi_clk`` edges
                                              after the core leaves reset at the second ``clk`` edge after
                                              ``rst_n`` rises (specification 4.1). A write or read that waits
                                              through the reset gets its ready flags at the next edge, is taken at
                                              the edge after, and is answered normally.
AXI reset during an AXI transaction           The transaction is lost without a response. If it had reached the
                                              core, the core completes it. The first access after the reset is
                                              answered by its own acknowledge.
AXI reset during rendering                    Rendering continues unchanged.
============================================  ==================================================================

4 Twelve-channel derivative rre12
=================================

The derivative ``rre12`` is revision 2 at N = 12 (specification 12.5). Its ports, registers, memory map and the
rules of sections 1 to 3 are those of revision 2 with N = 12. What differs for a user of the ports and registers is
given in the table below. The per-channel registers are ``CHAN_ENABLE``, ``MISS_FLAGS``, ``RANGE_FLAGS``,
``UNDERRUN_FLAGS`` and ``LOADED``, and w is the word within a channel (specification 5.3).

==============================================  ==========================  ==========================
Item                                            Revision 2, N = 8           ``rre12``, N = 12
==============================================  ==========================  ==========================
Block name                                      ``rre``                     ``rre12``
``scan_in`` and ``scan_out`` width              10                          11
``smp_chan`` values that are stored             0 to 7                      0 to 11
``smp_chan`` values dropped and flagged         8 to 15                     12 to 15
``out_valid`` in steady state, one every        8 cycles                    12 cycles
Per-channel register fields                     [7:0], [31:8] read 0        [11:0], [31:12] read 0
``LOOP_LATENCY``, legal L and reset value       4 to 61, reset 4            3 to 40, reset 3
``CONFIG``                                      0x04040802                  0x03030C02
Parameter words of channel c, buffer 0          0x400 + 0x20 c + 4 w,       0x400 + 0x20 c + 4 w,
                                                c = 0 to 7                  c = 0 to 11
Parameter words of channel c, buffer 1          0x600 + 0x20 c + 4 w,       0x600 + 0x20 c + 4 w,
                                                c = 0 to 7                  c = 0 to 11
==============================================  ==========================  ==========================

Channel 11's words lie at 0x560 to 0x57C in buffer 0 and at 0x760 to 0x77C in buffer 1. The words above them in each
buffer (0x580 to 0x5FC and 0x780 to 0x7FC) are stored and read back like any other parameter word, and the engine
never reads them. A sample with ``smp_chan`` of 12 to 15 is taken, dropped and sets ``STATUS`` [11] ``bad_channel``.
Writes to the reserved bits of the per-channel registers are ignored, and a write of ``LOOP_LATENCY`` outside 3 to
40 is clamped to that range.

5 Revision 3 of ``rre12``
=========================

Revision 3 of ``rre12`` (specification 6.8 and 12.6) changes two register fields and nothing else. Its ports, pins,
timing views and every other register are those of ``rre12`` in section 4.

==============================  ==========================  =============================================
Item                            ``rre12``, revision 2       ``rre12``, revision 3
==============================  ==========================  =============================================
``STATUS`` [13]                 reserved, reads 0           ``fb_waited``, W1C, byte 1 strobe to clear
``CONFIG``                      0x03030C02                  0x03030C03
==============================  ==========================  =============================================

``fb_waited`` is set in every core cycle in which ``fb_valid`` is high while ``STATUS`` [3] ``engine_busy`` is high,
and reads 1 from the next cycle. A word that is taken in the cycle it is offered, a word taken and dropped while
rendering is disabled, and ``fb_valid`` held high in the first cycle after a core reset do not set it. A write of 1
to bit 13 with byte 1 strobed clears it, and an event in the cycle of that write leaves it set. A core reset clears
it and an AXI reset leaves it. Software that sees the bit knows that at least one feedback word may have reached the
output after the 512-cycle bound.


6 Revision 4, ``rre12w``
========================

Revision 4 (specification 12.9) is revision 3 with a history window of 128 samples a channel. It is the macro
``rre12w``, whose ports, pins, clocks and port timing are those of ``rre12`` in section 4. What is seen at the ports
and registers changes only as the table below gives.

==============================  ==========================  =============================================
Item                            ``rre12``, revision 3       ``rre12w``, revision 4
==============================  ==========================  =============================================
Largest in-range delay DQ       59 x 4096 (241,664)         123 x 4096 (503,808)
Underrun of a tap n             n >= w_c or n < w_c - 64    n >= w_c or n < w_c - 128
``CONFIG``                      0x03030C03                  0x03030C04
==============================  ==========================  =============================================

A channel whose rounded delay DQ lies in 0 to 503,808 contributes to the sum, and a channel whose DQ lies outside it
contributes zero and sets its ``RANGE_FLAGS`` bit, as at the smaller range. At a delay of 123 samples the oldest tap
of frame k is sample k - 124, which the writer replaces only with sample k + 4 after the channel's slot of frame k, so
the lead rule of ``smp_ready`` is the same as in revision 3 and a stream that keeps revision 3's order keeps this one
too. The lower window bound cannot be reached while samples arrive as section 4 requires, so ``UNDERRUN_FLAGS`` still
shows only a channel that is not streamed or a stream that stopped.


7 Sixteen channels, ``rre16w``
==============================

``rre16w`` (specification 12.10) is revision 4 at N = 16. Its ports, pins, clocks, port timing and the rules of
sections 1 to 3 are those of ``rre12w`` in section 6 with N = 16, except for the scan ports. What differs for a user of
the ports and registers is given in the table below. The per-channel registers and w are those of section 4.

==============================================  ==========================  ==========================
Item                                            ``rre12w``, N = 12          ``rre16w``, N = 16
==============================================  ==========================  ==========================
Block name                                      ``rre12w``                  ``rre16w``
``scan_in`` and ``scan_out`` width              11                          13
``smp_chan`` values that are stored             0 to 11                     0 to 15
``smp_chan`` values dropped and flagged         12 to 15                    none
``STATUS`` [11] ``bad_channel``                 set by a dropped sample     never set, reads 0
``out_valid`` in steady state, one every        12 cycles (87.6 ns)         16 cycles (116.8 ns)
Per-channel register fields                     [11:0], [31:12] read 0      [15:0], [31:16] read 0
``LOOP_LATENCY``, legal L and reset value       3 to 40, reset 3            2 to 29, reset 2
Feedback to first output at the largest L       512 cycles                  504 cycles
``CONFIG``                                      0x03030C04                  0x02021004
Parameter words of channel c, buffer 0          0x400 + 0x20 c + 4 w,       0x400 + 0x20 c + 4 w,
                                                c = 0 to 11                 c = 0 to 15
Parameter words of channel c, buffer 1          0x600 + 0x20 c + 4 w,       0x600 + 0x20 c + 4 w,
                                                c = 0 to 11                 c = 0 to 15
Largest in-range delay, 123 samples             10.78 us                    14.36 us
==============================================  ==========================  ==========================

``out_valid`` rises once every 16 cycles in steady state, an output rate of 8.5625 MHz at 137 MHz. The largest
in-range delay stays DQ = 503,808 (123 samples), which at N = 16 is 14.36 us.

Every value of the 4-bit ``smp_chan`` is a channel, so every sample taken is stored and no sample is dropped for its
channel. ``STATUS`` [11] ``bad_channel`` is never set and reads 0, and a write of 1 to it has no effect.

A write of ``LOOP_LATENCY`` is clamped to 2 to 29, so a write of 0 or 1 reads back 2 and a write of 30 to 255 reads
back 29. At L = 29 the first output sample that a feedback word affects leaves at most (29 + 2) 16 + 8 = 504 cycles
after the word is taken. Writes to bits [31:16] of the per-channel registers are ignored.

Channel 15's words lie at 0x5E0 to 0x5FC in buffer 0 and at 0x7E0 to 0x7FC in buffer 1, so every word from 0x400 to
0x7FC belongs to a channel. Words 6 and 7 of each channel are stored and read back like any other word, and the
engine never reads them (specification 5.3). An AXI write into a word that the engine reads, during an epoch, has
the outcome given in section 3, and the access waits for the memory port at most 8 cycles, although the engine now
uses its budget of 32 cycles a channel exactly.

``scan_in`` [11:0] and ``scan_out`` [11:0] serve the twelve ``clk`` chains, and ``scan_in`` [12] and ``scan_out``
[12] the ``axi_clk`` chain.
