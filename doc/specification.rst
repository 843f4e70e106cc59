.. ----------------------------------------------------------------------------
.. specification.rst : Sardonyx-RRE block specification
.. ----------------------------------------------------------------------------

==========================
Sardonyx-RRE specification
==========================

1 Design
========

Sardonyx-RRE is a closed-loop GNSS re-rendering engine, hardened as one flat block ``rre`` on IHP SG13G2. An upstream
code generator streams the clean baseband of each satellite channel. The block delays, Doppler-shifts, scales and sums
those channels so that the sum matches where the unit under test reports it is. The rig processor supplies nominal
trajectories as cubic delay polynomials, and the unit's motion feedback corrects them once per epoch (1 ms in the rig).

The core clock ``clk`` runs at 137 MHz, and every cycle processes one channel-sample. Channels are visited in a fixed
round-robin order. With ``CHANNELS`` = N the block sums all channels into one output sample every N cycles, and these N
cycles are called a frame. A frame is also the sample period of both the input and the output streams. The frame
count k numbers frames from 0 after a core reset and advances only when a frame is rendered (section 8.4).

N is a parameter of the top, planned at 12 and fixed at 8 by the first synthesis (section 12). The block is
specified for N from 8 to 16, and the derivatives of section 12 build it at N = 12 (12.5 to 12.9) and at N = 16
(12.10). Unless stated otherwise, figures below are given for N = 8, where a frame lasts 58.4 ns and the sample rate
is 17.125 MHz.

2 Interfaces
============

Every input is registered by the first flop behind its pin, and every output is driven straight from a flop, except
``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready``. Each of these is its flop ANDed with the AXI side's view of
the core reset, which ``rst_n`` clears asynchronously (4.1), so they fall as soon as ``rst_n`` falls. No other path
runs from an input to an output. The ports are listed in the table below.

=================  ======  =====================  ===========  =================================================
Port               Dir     Width                  Clock        Function
=================  ======  =====================  ===========  =================================================
``clk``            in      1                                   core clock, 137 MHz
``rst_n``          in      1                      async        core reset, active low
``smp_valid``      in      1                      ``clk``      input sample valid
``smp_data``       in      16                     ``clk``      I in [15:8], Q in [7:0], signed 8-bit each
``smp_chan``       in      4                      ``clk``      channel index of the sample
``smp_ready``      out     1                      ``clk``      input sample ready
``fb_valid``       in      1                      ``clk``      feedback word valid
``fb_data``        in      64                     ``clk``      feedback word (section 6.6)
``fb_ready``       out     1                      ``clk``      feedback word ready
``out_valid``      out     1                      ``clk``      output sample valid, one cycle per frame
``out_data``       out     32                     ``clk``      I in [31:16], Q in [15:0], signed 16-bit each
``axi_clk``        in      1                                   AXI clock, 68.5 MHz, asynchronous to ``clk``
``axi_rst_n``      in      1                      async        AXI reset, active low
``s_axi_aw*``      in/out  addr 12, valid, ready  ``axi_clk``  AXI4-Lite write address, byte address
``s_axi_w*``       in/out  data 32, strb 4, v, r  ``axi_clk``  AXI4-Lite write data
``s_axi_b*``       in/out  resp 2, valid, ready   ``axi_clk``  AXI4-Lite write response
``s_axi_ar*``      in/out  addr 12, valid, ready  ``axi_clk``  AXI4-Lite read address
``s_axi_r*``       in/out  data 32, resp 2, v, r  ``axi_clk``  AXI4-Lite read data
``scan_en``        in      1                      both         scan shift enable
``scan_mode``      in      1                      both         scan test mode, bypasses reset synchronizers
``scan_in``        in      ``SCAN_CHAINS`` (10)   both         scan chain inputs
``scan_out``       out     ``SCAN_CHAINS`` (10)   both         scan chain outputs, tied low in the RTL
=================  ======  =====================  ===========  =================================================

The full AXI4-Lite names are ``s_axi_awaddr``, ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_wdata``, ``s_axi_wstrb``,
``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_bresp``, ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_araddr``,
``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_rdata``, ``s_axi_rresp``, ``s_axi_rvalid`` and ``s_axi_rready``. There is no
PROT signal. The output has no back-pressure. The handshakes follow the usual valid and ready rules, and doc/interface
(the interface description) gives every port and register in full.

3 Clocks and modes
==================

The block has two clocks, each from its own pin. Their periods by mode are given in the table below.

=============  ====================  ===============  =====================
Clock          ``func``              ``shift``        Relation
=============  ====================  ===============  =====================
``clk``        7.299 ns (137 MHz)    40 ns (25 MHz)
``axi_clk``    14.598 ns (68.5 MHz)  40 ns (25 MHz)   asynchronous to ``clk``
=============  ====================  ===============  =====================

Setup uncertainty is 0.22 ns and hold uncertainty 0.05 ns in every mode, with 5% OCV derates early and late. Setup is
met at slow_1p08V_125C, and hold at fast_1p32V_m40C and at slow. Two modes are timed: ``func`` (``scan_en`` = 0,
``scan_mode`` = 0) and ``shift`` (``scan_en`` = 1, ``scan_mode`` = 1). Capture runs at functional timing.

Exactly one AXI transaction at a time crosses between the domains, by a four-phase request and acknowledge handshake
(section 5). Only the request and acknowledge levels and the two reset states pass through two-flop synchronizers, and
nothing else crosses, except that the core reset also clears the AXI side's synchronizer of the core's reset state
(4.1). The AXI side holds address, write data, strobes and direction in registers without reset for the whole
handshake, and the core holds the read data and response until it sees the request fall. Each crossing path is bounded
by ``set_max_delay`` of one core period with ``set_false_path -hold``.

4 Resets
========

4.1 Reset structure
-------------------

Each domain has its own reset pin, asserted asynchronously and released through a two-flop reset synchronizer of its
own domain. In ``scan_mode`` the synchronizers are bypassed so that the pins control the resets directly. Each domain
also receives the other domain's reset state through a two-flop synchronizer, which its own reset sets to "other side
in reset". The AXI side's synchronizer is cleared by the core reset as well, asynchronously, so the AXI side sees the
core in reset as soon as ``rst_n`` falls. It sees the core out of reset two ``axi_clk`` edges after the core leaves
reset, which is at the second ``clk`` edge after ``rst_n`` rises. Each of these releases can take one edge more when
the signal that it follows changes close to an edge.

Every flop that drives a pin of the parameter memory (enable, write enable, address, data and mask registers and the
arbiter state) takes the core reset synchronously, on assertion as well as on release. An asynchronous assertion
could change the address of a write in progress inside the memory's setup window and corrupt another word, so these
flops keep their values until the synchronized reset reaches them two cycles later.

4.2 Core reset alone
--------------------

A core reset clears the history write counts, the frame sequencer and frame count, the stepper, the epoch engine, every
control and status register and every flag. While it is asserted ``smp_ready``, ``fb_ready`` and ``out_valid`` are low,
and ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low from the fall of ``rst_n`` until the AXI side
sees the core out of reset (4.1), so no port accepts a transfer. A write or read that waits through the reset gets
its ready flags at the next ``axi_clk`` edge after that, is taken at the edge after, and is answered normally.

A transaction that the AXI side accepted before ``rst_n`` fell and has not yet answered is answered with SLVERR (read
data 0) at the second ``axi_clk`` edge after the fall, or the third when the fall comes close to an edge, without
waiting for the core. The transaction state reads the core's reset state through one more register, so that all its
flops see the reset at the same edge. The AXI side drops its request at the same edge as it answers. Only where the
core's acknowledge, given before the reset, reaches the AXI side by the first edge after the fall is the transaction
answered there with OKAY and the core's read data. A response that is already presented stays
unchanged until it is taken. The parameter memory contents are kept, except a word whose write the reset cut, which
holds either its old or its new value.

4.3 AXI reset alone
-------------------

An AXI reset leaves rendering running. It clears the AXI port, the AXI half of the handshake and the pending response.
While the core sees the AXI side in reset it treats the request as low, so a request that has already reached the core
completes there without a response, and its acknowledge then falls. The acknowledge synchronizer of the AXI side
resets to "acknowledge high", and after its own reset the AXI side accepts no AW or AR until that synchronizer shows
the acknowledge low, so no stale acknowledge can answer the first access.

4.4 Both resets
---------------

Both resets together clear both domains. The parameter memory keeps its contents, as in 4.2.

4.5 Minimum reset lengths
-------------------------

Both clocks must run while a reset is asserted. ``axi_clk`` may stop while neither reset is asserted. Rendering goes
on, and an access in progress completes when the clock runs again. A reset is removed only after it has been asserted
for its minimum length, which is derived below for the worst phase of the other clock (Tc = 7.299 ns, Ta = 14.598 ns).

==============================================  ======================================  ==========
Step the core reset must cover                  Worst time                              ns
==============================================  ======================================  ==========
synchronous assertion at the memory pins        2 Tc                                    14.6
AXI side sees the core in reset                 none, cleared with ``rst_n`` (4.1)      0.0
AXI side drops its request                      2 Ta (one register and phase)           29.2
core sees the request low before release        3 Tc                                    21.9
sum                                                                                     65.7
==============================================  ======================================  ==========

==============================================  ======================================  ==========
Step the AXI reset must cover                   Worst time                              ns
==============================================  ======================================  ==========
core sees the AXI side in reset                 3 Tc                                    21.9
core's longest wait for the memory port         8 Tc                                    58.4
core drops the acknowledge                      1 Tc                                    7.3
sum                                                                                     87.6
==============================================  ======================================  ==========

Each reset must be held low for at least 8 cycles of ``axi_clk`` (116.8 ns) in ``func`` mode. The AXI reset sets this
length. Its sum, 12 Tc (87.6 ns), is exactly 6 cycles of ``axi_clk``, and 8 cycles cover it with a margin of 2 cycles
(29.2 ns). The core reset's sum, 5 Tc + 2 Ta (65.7 ns), would fit in 5 cycles of ``axi_clk``, and the core reset keeps
the same 8 cycles so that both pins have one minimum. At other clocks the same 8 cycles of ``axi_clk`` serve while
``axi_clk`` runs at no more than half the frequency of ``clk``, since the sums then come to at most 6 and 4.5 cycles of
``axi_clk``.

5 Control registers and parameter memory
========================================

5.1 Address map
---------------

The AXI4-Lite port decodes a 12-bit byte address. Bits [1:0] are ignored. The map is given in the table below.

=================  ==================================================================
Byte address       Contents
=================  ==================================================================
0x000 to 0x03C     control and status registers (5.2)
0x040 to 0x3FC     unmapped: writes are ignored and reads return 0, response OKAY
0x400 to 0x7FC     parameter memory, word index = (address - 0x400) / 4
0x800 to 0xFFC     unmapped: writes are ignored and reads return 0, response OKAY
=================  ==================================================================

Every access completes with OKAY, except one that a core reset cuts, that is, one that the AXI side has accepted
and not yet answered when ``rst_n`` falls (section 4.2), which completes with SLVERR.
Register writes honour the byte strobes. Parameter memory writes honour the byte strobes through the memory's bit mask.

5.2 Registers
-------------

The registers are listed in the table below. W1C bits clear when written with 1. A flag event and a W1C write of the
same bit in the same cycle leave the bit set, so no event is lost. Reserved bits read 0.

=======  ==================  ======  ==================================================================================
Offset   Name                Access  Fields
=======  ==================  ======  ==================================================================================
0x000    ``CTRL``            RW      [0] ``enable`` rendering. [1] ``swap``: write 1 to request a buffer swap at the
                                     next epoch start. Reads as the pending request. Writing 0 has no effect.
0x004    ``STATUS``          RO/W1C  [0] ``running`` (RO): frame 0 has started and rendering is enabled.
                                     [1] ``active_buffer`` (RO). [2] ``swap_pending`` (RO). [3] ``engine_busy`` (RO).
                                     [8] ``stale`` (W1C): an epoch started without a swap request.
                                     [9] ``seq_error`` (W1C): a feedback sequence number was not the previous plus one.
                                     [10] ``fb_dropped`` (W1C): a feedback word arrived while rendering was disabled.
                                     [11] ``bad_channel`` (W1C): a sample carried ``smp_chan`` of N or above.
                                     [12] ``out_saturated`` (W1C, revision 2): an output sample was clamped (6.7).
                                     [13] ``fb_waited`` (W1C, revision 3): a feedback word waited at the port while
                                     an epoch was in progress (6.8).
                                     [19:16] ``last_seq`` (RO): sequence number of the last accepted feedback word.
0x008    ``CHAN_ENABLE``     RW      [N-1:0] channel enable mask. Reset 0.
0x00C    ``LOOP_LATENCY``    RW      [7:0] L in frames. A write is clamped to the legal range E to floor(504/N) - 2.
                                     Reset E.
0x010    ``MISS_THRESH``     RW      [15:0] miss threshold, unsigned, 12 fraction bits (samples).
0x014    ``CARRIER_K``       RW      [30:0] K, carrier cycles per sample, unsigned, 23 fraction bits. Bit 31 reads 0.
0x018    ``REF_FRAME0``      RW      [31:0] reference frame of parameter buffer 0.
0x01C    ``REF_FRAME1``      RW      [31:0] reference frame of parameter buffer 1.
0x020    ``FRAME_COUNT``     RO      [31:0] number of frames started since the core reset.
0x024    ``MISS_FLAGS``      W1C     [N-1:0] per channel, set when an epoch load missed by more than the threshold.
0x028    ``RANGE_FLAGS``     W1C     [N-1:0] per channel, set when the delay left the range or the shift was clamped.
0x02C    ``UNDERRUN_FLAGS``  W1C     [N-1:0] per channel, set when a tap fell outside the written window.
0x030    ``LOADED``          RO      [N-1:0] per channel, set by the channel's first epoch load since reset.
0x034    ``CONFIG``          RO      [7:0] version, the revision number (1 to 4). [15:8] N.
                                     [23:16] E. [31:24] R.
0x038    ``SAT_COUNT``       RO/WC   Revision 2. [15:0] output samples clamped since the core reset or the last
                                     clearing write, holding at 65,535 (6.7). [31:16] read 0. A write that strobes
                                     byte 0 or byte 1 clears it, whatever its data.
=======  ==================  ======  ==================================================================================

Every register resets to 0 except ``LOOP_LATENCY``. In revision 1, offset 0x038 and ``STATUS`` [12] are reserved,
and before revision 3 ``STATUS`` [13] is reserved.

A read that the core performs in a frame's start cycle (8.4) counts the frame in ``FRAME_COUNT`` and ``running``, and
shows the flags that the start sets from the next cycle. These are ``stale``, and ``active_buffer`` and
``swap_pending`` when the epoch that starts with the frame takes a swap (9).

5.3 Parameter memory
--------------------

The parameter memory is one single-port 256 x 32 SRAM holding two buffers of 128 words. Word index bit 7 selects the
buffer, bits [6:3] the channel and bits [2:0] the word within the channel. The eight words of a channel are listed in
the table below. Values are two's complement integers, and the value in physical units is the integer times the
weight.

====  ==================================  ==========================  ===================================
Word  Contents                            Weight                      Meaning
====  ==================================  ==========================  ===================================
0     c0, signed 32                       2^-24 samples               delay at the reference frame
1     c1, signed 32                       2^-44 samples per frame     delay rate
2     c2, signed 32                       2^-60 samples per frame^2   second-order term
3     c3, signed 32                       2^-76 samples per frame^3   third-order term
4     [15:0] ux, [31:16] uy, signed 16    see 6.6                     line-of-sight vector, x and y
5     [15:0] uz, signed 16                see 6.6                     line-of-sight vector, z
      [31:16] gain, unsigned 16           2^-16                       channel gain
6, 7  free                                                            stored, not read by the engine
====  ==================================  ==========================  ===================================

The forward differences saturate without a flag when \|c2 + 3 c3 t| >= 2^30 (d2) or \|c3| > 357,913,941 (d3). Both
limits lie far beyond the rig's trajectories.

The nominal delay of channel c is d(f) = c0 + c1 (f - ref) + c2 (f - ref)^2 + c3 (f - ref)^3 at frame f, where ref is
the reference frame of the buffer that holds it.

The epoch engine has priority on the memory port. An AXI access waits for a cycle in which the engine does not use the
port, and the engine never holds the port for more than 8 cycles in a row. The engine reads each word of a channel
once, during that channel's computation. An AXI write to the active buffer during an epoch is therefore seen by a
channel whose words have not yet been read and missed by one whose words have, and which of the two applies to the
channel being read at that moment depends on the cycle. Software writes the inactive buffer and requests a swap.

5.4 Handshake between the domains
---------------------------------

The AXI side accepts one write (AW and W, in either order or together) or one read (AR) at a time. The idle port
chooses at an ``axi_clk`` edge among the requests valid there, a complete write before a read address, and takes the
chosen one at the next edge. The AXI side then holds the address, data, strobes and direction and raises the request.
The core synchronizes the request, performs the access, holds the read data and raises the acknowledge. The AXI side
synchronizes the acknowledge, drives B or R, and drops the request once the response has been taken. The core drops the
acknowledge when it sees the request low, and the AXI side accepts the next AW or AR only when its synchronizer shows
the acknowledge low. A write becomes visible in the core domain when the core performs it, before the B response.

6 Arithmetic
============

6.1 Conventions
---------------

All arithmetic is two's-complement fixed point. A value written x[w, L] is a w-bit signed integer X whose value is
X 2^-L, and u[w, L] is the unsigned form. Intermediate results are exact unless a rounding is named.

rhe(X, s) rounds X 2^-s to the nearest integer with ties to even, for s > 0. For example rhe(5, 1) = 2,
rhe(7, 1) = 4, rhe(-5, 1) = -2 and rhe(-3, 1) = -2. sat_w(X) clamps X to -2^(w-1) .. 2^(w-1) - 1. wrap_w(X) keeps the
low w bits of X as a two's-complement value. Every rounding in this section is a declared truncation, and no other
truncation exists in the datapath.

6.2 Stepper state and step
--------------------------

Each channel holds four delay terms and four phase terms in flops, with the formats below. d_j are in samples per
frame^j, p_j in carrier cycles per frame^j.

======  ============  ===================  ======  ============  ===================
Term    Format        Range                Term    Format        Range
======  ============  ===================  ======  ============  ===================
d0      x[44, 36]     +-128                p0      u[32, 32]     0 .. 1, modulo 1
d1      x[40, 52]     +-2^-13              p1      x[48, 52]     +-2^-5
d2      x[40, 68]     +-2^-29              p2      x[48, 68]     +-2^-21
d3      x[32, 76]     +-2^-45              p3      x[40, 76]     +-2^-37
======  ============  ===================  ======  ============  ===================

In its slot of every rendered frame, the channel uses d0 and p0 as they stand, and then steps as follows. Each sum
wraps to its register width.

====================================  ====================================
d0 <= wrap44(D0 + rhe(D1, 16))        p0 <= wrap32(P0 + rhe(P1, 20))
d1 <= wrap40(D1 + rhe(D2, 16))        p1 <= wrap48(P1 + rhe(P2, 16))
d2 <= wrap40(D2 + rhe(D3, 8))         p2 <= wrap48(P2 + rhe(P3, 8))
d3 <= D3                              p3 <= P3
====================================  ====================================

The widths follow from a 1 ms epoch. Over n <= 2^14 frames between loads (1 ms at N >= 10), the rounding of d0's step adds at most
n 2^-37 = 2^-23 samples, d1's at most n^2 2^-54 = 2^-26 and d2's at most n^3 2^-69 / 6 < 2^-29, so the accumulated
truncation error stays below 2^-22 samples, far under one LSB of mu (2^-12). At N = 8 a 1 ms epoch is 17,125
frames, and the same sums stay below 2^-21 samples. The phase terms accumulate at most
n 2^-33 + n^2 2^-54 + n^3 2^-69 / 6 < 2^-18 cycles, under one LSB of the 10-bit phase (2^-10). The ranges lie far beyond
any trajectory that the rig renders (d1's limit is a range rate of 36,000 m/s), with K up to 256.

6.3 Delay to taps
-----------------

In its slot of frame k, channel c's rounded delay is DQ = rhe(D0, 24), with 12 fraction bits. The tap offset is
m = ceil(DQ / 4096) and the fraction mu = 4096 m - DQ, in 0 .. 4095 (u[12, 12]). The channel reads taps
n = k - m - 1, k - m, k - m + 1 and k - m + 2 and interpolates at mu above tap k - m, which is the input at k - DQ/4096.

The delay is in range when 0 <= DQ <= 59 x 4096. A channel out of range in a frame contributes zero to that frame's sum
and sets its ``RANGE_FLAGS`` bit.

6.4 Interpolator
----------------

The four taps x\_-1, x_0, x_1, x_2 (signed 8-bit, I and Q alike) give six times the cubic Lagrange coefficients, exactly:

=========================================  ==========
Coefficient                                Format
=========================================  ==========
C3 = -x\_-1 + 3 x_0 - 3 x_1 + x_2          x[12, 0]
C2 = 3 x\_-1 - 6 x_0 + 3 x_1               x[12, 0]
C1 = -2 x\_-1 - 3 x_0 + 6 x_1 - x_2        x[12, 0]
C0 = 6 x_0                                 x[12, 0]
=========================================  ==========

Horner's rule then gives six times the interpolated sample, with two declared roundings:

=========================================  ==========  =====
Step                                       Format      Stage
=========================================  ==========  =====
H3 = rhe(C3 mu + C2 2^12, 8)               x[18, 4]    S4
H2 = rhe(H3 mu + C1 2^16, 12)              x[18, 4]    S5
Y  = rhe(H2 mu + C0 2^16, 16)              x[12, 0]    S6
=========================================  ==========  =====

Y is six times the interpolated sample in input LSBs. The factor 6 is absorbed by the output scaling in 6.5. At
mu = 0, Y = 6 x_0 exactly. Y never exceeds +-1,000 for 8-bit taps.

6.5 Carrier rotator and summation
---------------------------------

The phase index is PH = rhe(P0, 22) mod 1024 (u[10, 10], the carrier phase in 1/1024 cycle). The sine table holds
T(i) = round(2047 sin(2 pi i / 1024)) for i = 0 .. 256, rounded to nearest. For PH = 256 q + r (q the quadrant), the
sine S is T(r), T(256 - r), -T(r) and -T(256 - r) for q = 0, 1, 2 and 3, and the cosine C is the sine at PH + 256
modulo 1024. No entry of T lies on a rounding tie. S and C are x[12, 11]. With G the channel's gain u[16, 16]:

=================================================  ============  =====
Step                                               Format        Stage
=================================================  ============  =====
GC = rhe(G C, 16), GS = rhe(G S, 16)               x[12, 0]      S6
RI = YI GC - YQ GS                                 x[25, 0]      S7
RQ = YI GS + YQ GC                                 x[25, 0]      S7
AI = AI + RI, AQ = AQ + RQ over the frame          x[30, 0]      S8
out I = sat16(rhe(AI, 8)), out Q likewise          x[16, 0]      S8
=================================================  ============  =====

This is the product (I + jQ)(cos + j sin), a rotation by +2 pi p0. A channel contributes RI and RQ only while its
``CHAN_ENABLE`` bit is set and its delay is in range. Otherwise it contributes zero. The accumulators start each frame
at zero. A full-scale tap (127) at full gain and zero phase gives 6,093 at the output for one channel.

6.6 Epoch engine
----------------

The feedback word holds six signed 10-bit fields and a 4-bit sequence number, from the least significant bit:
dp_x [9:0], dp_y [19:10], dp_z [29:20], dv_x [39:30], dv_y [49:40], dv_z [59:50] and seq [63:60]. The rig processor
scales the line-of-sight vector u so that each product u_i dp_i counts 2^-21 samples and each product u_i dv_i counts
2^-42 samples per frame (so the velocity unit is 2^-21 position units per frame).

For channel c of an epoch that starts at frame F, with load frame f_c = F + s_c, s_c = L + c R, and buffer b active
for the epoch:

=================================================================  ============  =========================
Step                                                               Format        Meaning
=================================================================  ============  =========================
P = -(ux dp_x + uy dp_y + uz dp_z)                                 exact         delay deviation, 2^-21
V = -(ux dv_x + uy dv_y + uz dv_z)                                 exact         rate deviation, 2^-42
t = clamp(f_c - ref_b, -32768, 32767), difference modulo 2^32      integer       shift in frames
Y2 = sat32(c2 + rhe(c3 t, 16))                                     x[32, 60]     Horner, a0
Y1 = sat32(c1 + rhe(Y2 t, 16))                                     x[32, 44]     Horner, a0
A0 = c0 2^12 + rhe(Y1 t, 8) + P 2^15 + rhe(V s_c, 6)               exact, L 36   corrected delay
A2 = sat32(c2 + rhe(c3 3t, 16))                                    x[32, 60]     shifted second term
Z = A2 + c2                                                        exact, L 60
A1 = c1 2^8 + rhe(Z t, 8) + V 2^10                                 exact, L 52   corrected rate
A3 = c3                                                            x[32, 76]
d0 = sat44(A0)                                                     x[44, 36]
d1 = sat40(rhe(A1 2^24 + A2 2^16 + A3, 24))                        x[40, 52]     forward differences
d2 = sat40(rhe(A2 2^17 + 6 A3, 8))                                 x[40, 68]
d3 = sat32(6 A3)                                                   x[32, 76]
p0 = wrap32(rhe(-K d0, 27))                                        u[32, 32]     phase terms
p1 = sat48(rhe(-K d1, 23))                                         x[48, 52]
p2 = sat48(rhe(-K d2, 23))                                         x[48, 68]
p3 = sat40(rhe(-K d3, 23))                                         x[40, 76]
=================================================================  ============  =========================

Here K is the integer value of ``CARRIER_K`` (u[31, 23]), the products with K use the saturated d_j, and ref_b is
``REF_FRAME0`` or ``REF_FRAME1``. The nominal cubic is first shifted to the load frame, and the deviation is then added
there as P + V s_c in delay and V in rate, so the velocity deviation grows only over the s_c frames since the feedback.
When the clamp on t acts, the channel's ``RANGE_FLAGS`` bit is set while the engine computes that channel, at
most E frames before its load. Since A1 2^24 + A2 2^16 + A3 is exact at L 76, d1
holds a1 + a2 + a3 rounded once, and d2 holds 2 a2 + 6 a3 rounded once.

The gain G (word 5) is loaded with the terms, and each channel keeps its own gain register in its stepper bank.

6.7 Saturation status (revision 2)
----------------------------------

An output sample is saturated when rhe(AI, 8) or rhe(AQ, 8) lies outside -32,768 to 32,767, so that sat16 clamps it.
The status follows the clamp and not the output value. A rounded sum of exactly 32,767 or -32,768 is not saturated,
although the output then equals a bound. AI = 8,388,480 (32,767.5 times 256) rounds to 32,768 and is saturated, and
AI = -8,388,736 (-32,768.5 times 256) rounds to -32,768 and is not.

The clamp is registered with the output sample. In the cycle in which ``out_valid`` presents a saturated sample, the
core counts one event, and ``STATUS`` [12] and ``SAT_COUNT`` show it from the next cycle. A register read that the
core performs in that cycle returns the values from before the event. An event and a W1C write of ``STATUS`` [12] in
the same cycle leave the bit set (5.2). An event and a clearing write of ``SAT_COUNT`` in the same cycle leave the
count at 1. Both are core registers, so a core reset clears them and an AXI reset leaves them unchanged.

6.8 Feedback wait status (revision 3)
-------------------------------------

A feedback word that the unit offers while the epoch engine is busy with an epoch waits at the port, because
``fb_ready`` stays low until that epoch ends. Its own epoch then starts late, so its first affected output sample can
leave after the 512-cycle bound of section 9. Revision 3 records such a wait in ``STATUS`` [13] ``fb_waited``.

The bit is set by every core cycle in which ``fb_valid`` is high while ``engine_busy`` (``STATUS`` [3]) is high.
``engine_busy`` rises in the cycle after a word is taken and falls in the cycle after the epoch's last load, so a word
that is taken at once does not set the bit, and neither does one dropped while rendering is disabled, since that
starts no epoch. In the first cycle after a core reset ``fb_ready`` is low although the engine is idle, and
``fb_valid`` high in that cycle does not set the bit.

The bit shows in a register read from the cycle after the event. A register read that the core performs in the cycle
of the event returns the value from before it. A write of 1 to bit 13 with byte 1 strobed clears it. A write of 0,
or one without byte 1 strobed, leaves it. An event and a clearing write in the same cycle leave the bit set. It is a
core register, so a core reset clears it and an AXI reset leaves it unchanged. In ``scan_mode`` the core reset pin
drives its reset directly, as for every core register.

7 Sample pipeline
=================

The pipeline is given stage by stage in the table below. Register names carry the stage number (``_s1`` to ``_s8``) so
that the stage-balance script can group paths. A parallel branch, such as the sine table, belongs to the stage of the
registers that it ends on.

=====  ======================  ===================================================================  ==========
Stage  Unit                    Work                                                                 Arithmetic
=====  ======================  ===================================================================  ==========
S0     frame sequencer         channel index, frame count and slot valid registers                  no
S1     stepper, reader         N-way state select, step and write-back, DQ, m, mu, tap index, bank  yes
                               rotation and window check into the history SRAM address
S2     history banks           SRAM read into capture flops beside the pins                         no
S3     reader, interpolator    tap rotation and masking, C0 to C3                                   yes
S4     interpolator            H3                                                                   yes
S5     interpolator            H2, phase index and sine table in parallel                           yes
S6     interpolator, rotator   Y, GC and GS in parallel                                             yes
S7     rotator                 RI and RQ, left in carry-save form                                   yes
S8     summation               final add into the accumulator, and at the frame's last channel      yes
                               rounding and saturation into the output register
=====  ======================  ===================================================================  ==========

The latency is 8 cycles, counted from the cycle in which a frame's last channel is in S1 to the cycle in which
``out_valid`` is high with that frame's sum. The earlier channels of a frame wait in the accumulator. The latency is
fixed at RTL freeze and must stay at 16 cycles or fewer.

``out_valid`` is high for exactly one cycle per rendered frame, and ``out_data`` holds its value until the next
``out_valid``. Frames leave in order, each exactly once.

8 History
=========

8.1 Banks and map
-----------------

Four two-port 256 x 16 SRAMs hold the input history, 64 samples per channel. Port A writes and port B reads. Sample n of
channel c lies in bank n mod 4 at address 16 c + ((n div 4) mod 16), as the 16-bit word {I, Q}. Four consecutive taps
therefore always lie in four banks and are read in one cycle while port A writes.

8.2 Writer
----------

The writer takes samples through a skid buffer, so that ``smp_ready`` is driven from a flop. The skid buffer holds two
samples, the head and one behind it, so from a core reset with no frame rendered the port takes 4 N + 2 samples of a
round-robin stream. A sample whose ``smp_chan`` is N or above is accepted and dropped, and sets ``bad_channel``. Every
other sample is written, for enabled and disabled channels alike, and counts in the channel's write count w_c, which is
the number of samples of channel c written since the core reset. The sample written next has index n = w_c.

Let r_c be the frame in which channel c is read next: r_c = k while channel c's slot of frame k has not passed, and
k + 1 after it. The writer writes channel c's next sample only while w_c < r_c + 4, and the head sample waits in the
skid buffer otherwise, which holds the whole port. At delay 59 the oldest tap that channel c reads in frame k is
k - 60, which is the word that sample k + 4 replaces, and that sample waits until channel c has been read in frame k.
In steady state a write therefore never meets a read of the same word.

8.3 Window check
----------------

In its slot, each tap n of channel c reads as zero when n < 0, without a flag. A tap with n >= w_c or n < w_c - 64,
where w_c counts the writes before that cycle, reads as zero and sets the channel's ``UNDERRUN_FLAGS`` bit. A channel whose delay is out of range in
that slot reads no taps and sets no underrun flag. Under 8.2
and 8.4 an enabled channel in range never underruns, so the flag shows a disabled channel that is not streamed or a
stream that stopped.

8.4 Frame start and hold
------------------------

Frame k starts, that is, its channel 0 enters S1, only when rendering is enabled and every enabled channel holds the
taps that frame k needs at delay 0, which is w_c >= k + 3. Frame 0 therefore starts once every enabled channel holds
three samples. The frame sequencer decides each start in the cycle before it, from ``enable`` and ``CHAN_ENABLE`` as
they stand in that cycle. Before each later frame the same test is made, and while it fails the frame sequencer holds
the frame count, issues no slot and emits no ``out_valid``. Rendering resumes, with no frame lost, once every enabled
channel has its samples again. Samples of a disabled channel are still written and counted, so the enable mask can
change while samples flow without shifting any channel. Because the head sample holds the whole port, the upstream must
offer sample n - 2 of every channel that may be enabled before sample n (n >= 4) of any channel, from the core reset
on, whether that channel is enabled at the time or not. Otherwise the head sample waits for a frame that waits for a
sample behind it, and the port stalls until a core reset, or until the channels that lack their samples are disabled. A
disabled channel that has fallen behind stalls the port in this way once it is enabled while the other channels hold
the port at their lead limit. A round-robin upstream that streams every channel that may be enabled meets this. The
lead limit and window check are exact while a channel's stream lags the frame count by less than 2^31 frames (about
125 s at N = 8).

A change of ``CHAN_ENABLE`` takes effect, in the start test and the sum alike, from the first frame whose start is
decided after the write, so a write performed in the cycle before a start acts from the frame after it. Clearing
``enable`` takes effect at a frame boundary in the same way, so a write performed in the cycle before a start still
lets that frame start. The current frame is completed, and the pipeline clock keeps running until that frame has left
S8 and ``out_valid`` has returned low. Setting ``enable`` again continues from the next frame count.

9 Epoch schedule
================

A feedback word starts an epoch at frame F, the first frame that starts after the cycle in which the word is
accepted. A word accepted while frame F - 1 is in S1, or during a hold before frame F, therefore starts it at F. At the start of frame F a pending
swap request changes the active buffer and clears the request. A swap written in the same cycle as that start stays
pending for the next epoch. The engine takes ``LOOP_LATENCY``, ``CARRIER_K`` and the active buffer's
reference frame at the start of frame F and keeps them for the whole epoch, so a write to them during an epoch acts
from the next one. ``MISS_THRESH`` is read at each load. An epoch that starts without one sets ``stale`` and
reuses the active buffer from its own reference frame. The engine takes channels 0 to N - 1 in order, R frames each.
Channel c's new terms and gain are loaded in its slot of frame f_c = F + L + c R, in place of its stepped state, and the
frame f_c already uses them. The engine starts channel c at the start of frame f_c - E, so one holding register serves
every channel.

================================  =============  =============  =============
Figure                            N = 8          N = 12         N = 16
================================  =============  =============  =============
R, frames per channel             4              3              2
E, engine latency in frames       4              3              2
L, legal range                    4 to 61        3 to 40        2 to 29
feedback to first output, cycles  at most 512    at most 512    at most 512
================================  =============  =============  =============

R and E follow from the engine's 32-cycle budget per channel, R = E = ceil(32 / N). The first affected output sample is
that of frame F + L, which leaves at most (L + 2) N + 8 cycles after the feedback word is accepted, so L = floor(504/N) - 2
keeps it within 512 cycles. Frame holds (8.4) add their length to that figure.

``fb_ready`` is low during a core reset, and while an epoch is in progress, from the word's acceptance to the load of
channel N - 1. It rises in the cycle after that load. It stays low during an epoch even while rendering is disabled. A word that arrives while rendering is disabled is accepted and dropped, and sets ``fb_dropped``. The
engine compares each word's sequence number with the previous one plus 1 (modulo 16), sets ``seq_error`` on a
mismatch, and uses the word in either case. The first word used after a reset is not compared. A dropped word is neither
compared nor recorded in ``last_seq``. ``seq_error`` and ``fb_dropped`` are set, and ``last_seq`` is updated, in the
cycle after the word is taken, and a read shows them from the next cycle.

At the load, the stepper compares its own d0, as stepped to frame f_c, with the new d0, and sets the channel's
``MISS_FLAGS`` bit when \|old d0 - new d0| > ``MISS_THRESH`` x 2^24. The compare is made only for a channel whose
``LOADED`` bit is already set, and the load then sets that bit.

10 Clock gating and scan
========================

Clock gates are ``sg13g2_slgcp_1`` cells behind the ``clock_gate`` wrapper, with the test enable driven by ``scan_en``.
The gates are given in the table below.

====================================  ==============  ==========================================
Registers                             Clock           Enabled
====================================  ==============  ==========================================
stepper bank of channel c (N gates)   ``clk``         in channel c's slot
epoch engine                          ``clk``         from a word's acceptance to the last load
sample pipeline S2 to S8              ``clk``         while rendering or draining (8.4)
AXI holding registers                 ``axi_clk``     when the AXI side captures a transaction
====================================  ==============  ==========================================

In the low-power layout (12.7) synthesis also turns the enables of registers that hold into gates of the same
cell, 230 of them, and the scan stage ties each gate's test enable to ``scan_en``.

Scan is full mux-D scan. Every flop becomes a scan flop after the floorplan, and the chains are stitched by location
after a first global placement. Each chain stays within one clock domain and is at most 800 flops long, and the chains
of one domain are balanced within 10%. No chain ends on a synchronizer's first stage. The SRAMs are outside the chains
and their BIST ports are tied off. The SRAMs' A_DLY and B_DLY pins are tied to 1.

11 Floorplan and power
======================

The floorplan follows the data flow. The four history banks form a 2 x 2 block in the south-west corner of the core.
The lower row is mirrored so that its pins face north, the upper row faces south, and the channel between the rows
holds the writer, the capture flops and the tap rotation. ``smp_*`` enter the channel's west mouth from the west edge,
and the east mouth feeds the interpolator. The interpolator, rotator and summation run east along the south half to
``out_*`` on the east edge. The parameter memory sits in the north-west corner, flush with the north edge, with its pins
facing south over the epoch engine. No pin lies over it. ``fb_*`` take the north edge just east of it, and the AXI pins
follow further east. ``clk`` and ``rst_n`` sit at the centre of the north edge, and the scan ports on the south edge east
of the SRAM block.

The supplies are VDD and VSS, with the SRAMs' VDDARRAY on VDD. Metal1 carries the followpin rails, vertical TopMetal1
straps are the block's power pins, and horizontal Metal5 straps cross the SRAMs to join their Metal4 supply pins.
TopMetal2 is left to the chip grid. Signals route on Metal2 to Metal5. The static IR drop is held to 2% of the supply
on each rail.

12 Sizes
========

The outline is a rectangle at 1.4:1 at 56% utilization, fixed at RTL freeze from the area measured on the first full
pass. N is fixed at the first synthesis so that the synthesized logic cell count, buffers and ties aside, comes nearest
31,000. The first synthesis of the full RTL at the slow corner gave the counts below.

=====  ============  ==========  ===========  ==============
N      All cells     Registers   Logic cells  Cell area, um2
=====  ============  ==========  ===========  ==============
8      35,342        5,572       34,589       557,596
12     39,154        7,124       38,274       656,607
16     43,040        8,676       42,287       756,919
=====  ============  ==========  ===========  ==============

Logic cells leave out buffers and ties. N = 8 comes nearest 31,000, 11.6% above it, and is the chosen value. The
epoch engine (about 10,000 cells) and the interpolator and rotator (about 12,000) do not scale with N, so no legal N
reaches 31,000. The cell areas leave out the five SRAMs (279,571 um2).

12.1 RTL freeze
---------------

The RTL is frozen at the figures in the table below, which come from the first full pass to GDS at eight channels
and from the project's own utilization script on its finished layout. From the freeze on, an RTL change needs a
reason from a report, a review or a failing test.

================================================  ==========================================
Item                                              Frozen value
================================================  ==========================================
``CHANNELS``                                      8
Sample pipeline latency, S1 to output register    8 cycles (limit 16)
Standard cells in the finished layout             42,114 cells, 709,180 um2, fill aside
SRAMs                                             5 macros, 279,571 um2
Core outline                                      1,570.56 x 1,122.66 um (1.399:1)
Die outline                                       1,596.91 x 1,140.65 um (1.4:1), 1,821,515 um2
Utilization of the finished layout                56.1%
================================================  ==========================================

The core holds 3,272 sites by 297 rows. The die is the 1.4:1 rectangle around it that the chip places, and its area
stays within the goal of 1,822,000 um2, which allows a height of 1,140.80 um. A height of 1,140.65 um keeps the width
of 1.4 times it on the 5 nm grid. The core's lower left corner sits on the row and site grid that starts at the
die's origin, 13.44 um (28 sites) in from the west edge and 7.56 um (two rows) up from the south edge, which leaves
12.91 um to the east edge and 10.43 um to the north edge. One RTL change followed the
freeze: the fraction and phase pipeline registers of S1 to S5 take the core reset, because the sign-off's comparison
with the RTL found cloned copies of them starting apart from their original. The figures above are those of the
layout after that change.

12.2 Release 1.0
----------------

Release 1.0 is commit f13dc21, built by one ``make signoff`` on a clean checkout with an empty build folder (run R09).
Its finished layout holds 42,073 cells of 701,766 um2, fill aside, at 55.7% utilization of the core, in the die given
above. The whole sign-off and the release run on the same build both gave SIGNOFF PASS, and the project's own
scripts passed. The open items of the release are listed in the release notes, section 12.3.

12.3 Release 1.1
----------------

Release 1.1 is revision 2 (6.7), made as a functional ECO on the routed database of Release 1.0, which the chip holds
frozen. Revision 2's RTL, model and testbench are patches that the build applies to a copy of the block's sources,
which the ECO leaves as they are. The rest of this section describes the ECO as Release 1.1 made it, on Release
1.0's layout at commit 757e008. From Release 8.0 on, revision 2 is laid out afresh in Release 1.0's outline by the
release's stages and settings, with its pins and grid, as the grade is at 150 MHz (12.4). On the relaid Release 1.0
the ECO rerouted 474 nets against the 450 of its plan, and since that layout changes anyway the ECO no longer keeps a
frozen base. The fresh layout's own checks are the proof of its netlist, its abstract against the release's and its
feed points against the committed ones. The ECO's splice, repair and piece scripts (``flow/eco1/``) stay in the tree
outside the build, and last ran at commit 5274595.

The change is spliced in as a small piece of logic, synthesized alone, that reads nets of the released netlist.
These are register outputs, the D nets of ``read_data[15:0]`` and the sum's bits total[29:23] of both lanes, which
have synthesis names and are found by their function and then proved equal to the sum's bits. A rounded sum lies
outside -32,768 to 32,767 exactly when total[29:23] are not all equal. The piece's merge into ``read_data`` is one
gate, since the release's worst setup path ends there. A hand-written gate list would serve a 16-bit saturating
counter with clear and its decode less well, and copying the patched synthesis's whole cones into the layout would
replace the read mux and both adders of the sum.

The piece's registers are scan registers named as the patched synthesis names them. They hang on new clock leaves
at the level of their neighbours' leaves. Each leaf stands beside its branch buffer, so that the released leaves on
that branch keep their arrival. The registers take the core reset and scan enable from nets traced to those
signals' sources, and join the clk chain 8 in two local links between its registers. Only the new cells are placed
and legalized, every released cell keeping its place, and the nets whose pins changed are routed again. A repair
that holds every released cell then sizes and buffers the new cells.

Release 1.1 is commit 757e008, built by one ``make signoff`` on a clean checkout with an empty build folder, and signed
off under its own configuration with the Release 1.0 layout as its frozen start (run R11).


12.4 Speed grade rre150
-----------------------

The grade ``rre150`` is revision 2 (6.7) laid out afresh for a 150 MHz grade of the rig ASIC, as a second hard
macro that drops into the place of Release 1.0. Its top module is ``rre``, and its function, ports, registers,
memory map, pipeline and feedback latency are those of revision 2, so the revision 2 model and testbench serve it
unchanged. The grade's own files change neither Release 1.0 nor Release 1.1. The grade's clocks are given in the
table below.

=============  =====================  ===============  =====================
Clock          ``func``               ``shift``        Relation
=============  =====================  ===============  =====================
``clk``        6.666 ns (150.0 MHz)   40 ns (25 MHz)
``axi_clk``    13.332 ns (75.0 MHz)   40 ns (25 MHz)   asynchronous to ``clk``
=============  =====================  ===============  =====================

Uncertainty, derates and corners are those of section 3. The port delays stay in nanoseconds (sample input and
output 2.9, feedback 3.6, AXI 8.0), since the neighbours' clock-to-output and the wires do not shrink with this
block's period, so the block keeps 3.55 ns after a sample input, 2.85 ns after a feedback input and 5.11 ns after an
AXI input. Every crossing is bounded by one core period, 6.666 ns, in both modes.

A register-to-register path at 6.666 ns has about 5.96 ns from the launching clock edge to the D pin, once
uncertainty, the scan flop's setup and the offset between launch and capture clocks are taken off. The stage-balance
floor of 60% falls to 4.0 ns. The sums of section 4.5 come to 60.0 ns for the core reset and 80.0 ns for the AXI reset at the
grade's clocks, so the minimum of 8 cycles of ``axi_clk`` (106.7 ns) still covers both.

The grade keeps every fixed figure of the block. The outline is Release 1.0's die (1,596.91 x 1,140.65 um) with its
core, the pins have the same names, directions, layers, shapes and positions, and the TopMetal1 straps stand at the
same positions, so the chip's feed points hold. The five SRAMs keep their places and orientations. Standard cells
may grow by sizing and buffering only within the utilization band of 56% within 2 points, about 743,000 um2 beside
the SRAMs. The pipeline keeps 8 register stages, the loop path gains no register, and throughput stays one
channel-sample a cycle.

The grade was closed in the order that the plan for it set: a trial at the new period on the release's floorplan,
then each class of failing endpoints fixed at its cause, cheapest first (a clock advance of the parameter SRAM,
floorplan and placement, synthesis and repair settings, clones without a buffer level, then RTL). The trial (run
R12) synthesized and repaired revision 2 for 6.666 ns and left no class failing after the clock tree, so no fix
of that list was made and the grade's layout is the release's flow at the new period. The settings that differ from
the release's stand in the grade's own settings file of the layout scripts, which holds only the period.

=============================================  ============================  ============================
Item                                           Release 1.1                   Grade rre150
=============================================  ============================  ============================
Core clock                                     137 MHz                       150 MHz
Layout                                         ECO on Release 1.0's          laid out afresh from
                                                                             revision 2's RTL
Standard cells, fill aside                     704,521 um2                   716,176 um2
Utilization of the core                        55.8%                         56.5%
Clones of fraction, phase and channel index    15                            1
=============================================  ============================  ============================

Release 2.0 is the grade of commit 4f25d4c, built by one ``make signoff`` on a clean checkout with an empty build
folder together with Release 1.0 and Release 1.1, and signed off under its own configuration (run R14).


12.5 Twelve-channel derivative rre12
------------------------------------

The derivative ``rre12`` is revision 2 (6.7) at N = 12, the channel count that section 1 planned, hardened as a
second macro for the rig ASIC's other RF band. It shares the chip with ``rre`` or ``rre150``, so it has an outline
and a name of its own: its GDS top cell, LEF macro, Liberty cell and netlist module are all named ``rre12``. The
instance paths inside it stay those of ``rre`` (``u_engine``, ``u_reader.mu_s1`` and so on). The ports and their
edges, the clocks and modes of section 3, the port budgets, the reset lengths of 4.5 and the five SRAMs are those of
Release 1.0, except that the scan ports are 11 bits wide (12.5.3). The function is revision 2's at twelve channels,
bit-exact against the reference model built for twelve channels.

The figures that follow from sections 7 to 9 at N = 12 are given in the table below, beside those of revision 2 at
N = 8.

==============================================  =========================  ==============================
Figure                                          N = 8 (revision 2)         N = 12 (``rre12``)
==============================================  =========================  ==============================
One output sample every                         8 cycles (58.4 ns)         12 cycles (87.6 ns)
R and E, frames                                 4 and 4                    3 and 3
Legal L                                         4 to 61                    3 to 40
``CONFIG``, N [15:8], E [23:16], R [31:24]      8, 4, 4                    12, 3, 3
History words in use in each bank               128 of 256                 192 of 256 (0 to 191)
Parameter words in use in each buffer           64 of 128                  96 of 128
``smp_chan`` values dropped and flagged         8 to 15                    12 to 15
Feedback to first output at the largest L       (61 + 2) 8 + 8 = 512       (40 + 2) 12 + 8 = 512
Sample pipeline latency                         8 stages                   8 stages
==============================================  =========================  ==============================

At L = 40 the feedback figure lies exactly on the bound of 512 cycles, so no register stage may be added on the
loop path (sample pipeline, engine schedule or feedback capture) of the derivative.

12.5.1 Size and outline
~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis at N = 12 (run R15) is set against that of the early RTL (section 12) in the table below.

==========================================  ======================  ======================
Synthesis at N = 12                         Early RTL               R15
==========================================  ======================  ======================
All cells                                   39,154                  39,010
Registers                                   7,124                   7,142
Cell area with the SRAMs                    936,178 um2             935,294 um2
==========================================  ======================  ======================

The first full pass to the finished layout (R15) used an estimated die of 1,699.18 x 1,213.70 um, with a core of
3,485 sites by 316 rows, and its finished layout held 1,149,984 um2 of cells and SRAMs, fill aside, at 57.6% of
the core. The outline was fixed at the derivative's RTL freeze from that area, at 1.4:1 and 56% utilization, as
the table below derives.

=================================================================  ==================================
Step                                                               Value
=================================================================  ==================================
Cells and SRAMs of the first finished layout, fill aside (R15)     1,149,984 um2
Core at 56% utilization, 1,149,984 / 0.56                          2,053,543 um2
Core height at 1.4:1, 1,211.1 um, in whole rows of 3.78 um         321 rows, 1,213.38 um
Die height, the core with 7.56 um south and about 10.4 um north    1,231.35 um
Die width, 1.4 x 1,231.35 um                                       1,723.89 um
Core width, the die less 13.44 um west and 12.91 um east           3,536 sites, 1,697.28 um
Core                                                               2,059,446 um2 (1.399:1)
Die                                                                2,122,712 um2
=================================================================  ==================================

The die height lies on a 25 nm step, so that 1.4 times it falls on the 5 nm grid, and the core width is counted in
whole sites of 0.48 um. The die stays under the die budget of 2,170,000 um2 that the limits set for the derivative.
The core's lower left corner sits on the row and site grid that starts at the die's origin, 13.44 um (28 sites) in
from the west edge and 7.56 um (two rows) up from the south edge, as in the release. That leaves 13.17 um to the east
edge and 10.41 um to the north edge.

12.5.2 Closure
~~~~~~~~~~~~~~

The derivative's timing was worked in this order: a trial at N = 12 to the finished layout, with scan flops, clock
gates, OCV and uncertainty in, then a count of failing endpoints by class, each class to be fixed at its cause,
cheapest first. A registered one-hot channel select made in S0 was the RTL candidate for S1, whose 12-way select was
expected to fail first. In the trial (R15) ``flow/class_report.tcl`` found no failing endpoint in any class at the
detailed placement, after the clock tree or at the finish. The worst at the detailed placement was +0.313 ns, from
``u_sequencer.chan_s0[0]`` through the 12-way select to a d2 register of the stepper, and the worst after the tree
was +0.373 ns. No class fix and no RTL change was needed, so the one-hot select was not built and the RTL is revision
2's. The stage balance at the detailed placement is given in the table below as a share of 7.299 ns, and every
arithmetic stage lies above the floor of 60%.

=====  =====  =====  =====  =====  =====  =====
S1     S3     S4     S5     S6     S7     S8
=====  =====  =====  =====  =====  =====  =====
85.3%  81.0%  87.0%  82.6%  82.0%  71.1%  80.7%
=====  =====  =====  =====  =====  =====  =====

An inclusive placement region that held the stepper's 4,104 registers in a box of 760 x 540 um at the core's
centre gave -0.717 ns at the detailed placement, against +0.247 ns without it (R15), so the stepper is placed
freely. Its registers then lie between the engine and the interpolator, in the centre and east of the core, 80% of
them within x 492 to 1,562 um and y 454 to 1,009 um.

The trial's layout (R15) and the released layout at the frozen outline with the final spare search (R17) are
compared in the table below. Slack figures are the flow's own at its finish stage, setup at the slow corner.

==========================================  ===========================  ===========================
Figure                                      Estimated outline            Frozen outline
==========================================  ===========================  ===========================
Die                                         1,699.18 x 1,213.70 um       1,723.89 x 1,231.35 um
Core                                        3,485 sites x 316 rows       3,536 sites x 321 rows
Cells in the finished layout, fill aside    50,325                       49,857
Cells and SRAMs, fill aside                 1,149,984 um2                1,146,250 um2
Utilization of the core                     57.6%                        55.66%
Setup slack                                 +0.446 ns                    +0.446 ns
Hold slack                                  +0.093 ns                    +0.100 ns
Spare clusters                              52                           45
Farthest register from a cluster            141.5 um                     134.9 um
==========================================  ===========================  ===========================

12.5.3 Scan
~~~~~~~~~~~

Scan follows section 10 in 11 chains (``SCAN_CHAINS`` = 11). At N = 12 about 7,060 ``clk`` flops and the spare
flops need more than nine chains of 800, and ten ``clk`` chains leave room for clones and later ECO flops. The
``axi_clk`` chain has index 10. The chains of the frozen layout (R17) are given in the table
below.

=========  ===========  ==========  ========================  ========================
Chains     Clock        Flops       Inputs                    Outputs
=========  ===========  ==========  ========================  ========================
0          ``clk``      714         ``scan_in[0]``            ``scan_out[0]``
1 to 9     ``clk``      715         ``scan_in[9:1]``          ``scan_out[9:1]``
10         ``axi_clk``  95          ``scan_in[10]``           ``scan_out[10]``
=========  ===========  ==========  ========================  ========================

The ``clk`` chains hold 7,149 flops: the 7,047 ``clk`` registers of synthesis, 12 clones and the 90 spare flops.
Each chain stays within 800 flops, and the ``clk`` chains are balanced within 10%. A full load takes 715 shift
cycles.

12.5.4 Spare cells
~~~~~~~~~~~~~~~~~~

The derivative carries spare cells for metal-only ECOs after its release. They stand in clusters, each a fixed block
of two rows (about 34 x 7.6 um) with the mix given in the table below. Every tie drives at most 8 inputs, and the
gates' outputs are left open.

=====================  =====  ==========================================================
Cell                   Count  Connection
=====================  =====  ==========================================================
``sg13g2_nand2_1``     2      inputs on a tielo
``sg13g2_nor2_1``      2      inputs on a tielo
``sg13g2_inv_1``       2      input on a tielo
``sg13g2_mux2_1``      1      A0, A1 and S on a tielo
``sg13g2_a21o_1``      1      A1, A2 and B1 on a tielo
``sg13g2_buf_4``       1      input on a tielo
``sg13g2_sdfrbp_1``    2      D on a tielo, RESET_B on the tiehi, CLK on the ``clk`` tree,
                              SCE from the ``scan_en`` tree, SCD and Q in a ``clk`` chain
``sg13g2_tielo``       3      8, 8 and 3 loads
``sg13g2_tiehi``       1      2 loads
=====================  =====  ==========================================================

A cluster covers 252 um2, so the 45 clusters of Release 3.0's layout add about 11,340 um2, 1.3% of its standard cell
area.

Every register of the core must lie within 150 um of a cluster's centre, and at least one cluster must stand in the
write and tap channel between the bank rows. The centres are chosen after global placement from the registers'
places, aiming at a reach of 135 um, 15 um short of the rule because detailed placement and repair move registers
afterwards. A register that global placement leaves over a macro counts at the nearest point of the macro's edge,
where legalization puts it. The first centre stands in the middle of the channel. The others are seeded on a
hexagonal lattice whose cells just fit the reach, moved to the nearest point of a 10 um grid clear of the macros,
and the registers that the seeds leave are covered greedily from that grid, each time by the point that reaches the
most registers not yet reached. A centre whose registers all lie within reach of other centres is then dropped. The
lattice is tried at 36 phases and the phase with the fewest centres is kept. A lattice of one fixed phase alone
would leave registers uncovered near the macros and in the channel, and the greedy search alone gave 51 clusters,
some in close pairs (R16). In Release 3.0's layout (R17) three of the 45 cluster centres lie in the channel, and the
farthest register lies 134.9 um from a cluster at the detailed placement and in the finished layout.
``scripts/spare_cells.py`` holds the placed and the finished layout to the mix, the count, the coverage rule, the
channel, the ties, the fixed places and the flops' connections.

The spare flops are ordinary ungated leaves of the ``clk`` tree. A cluster's two flops take ``SCE`` from the nearest
leaf of the ``scan_en`` buffer tree that still has room for two loads within the kit's fanout limit of 8. They are
stitched into the ``clk`` chains with the other flops, so the scan test covers them. The clusters are made in the
stitch stage, after global placement and cloning and before the chains are formed.

A metal-only ECO takes a spare gate by moving its inputs from the tie net to the logic nets and connecting its
output, and only the nets that it touches are routed again. A spare flop is taken in the same way at D, RESET_B and
Q. It is already a sink of the clock tree and a member of a chain, so it needs no new clock sink, its Q keeps driving
its chain, and the frozen clock tree stays as it is.

12.5.5 Views
~~~~~~~~~~~~

The derivative hands over the views of Release 1.0 under its own name: GDS, LEF, the netlist, Liberty at the slow
and fast corners, SPEF at both corners and the SDC of both modes. The functional Liberty views are the chip's views
and carry the scan ports' arcs of the functional mode. Both timed modes hold ``scan_en`` constant, so no functional
view has a ``scan_en`` arc. A test-mode Liberty of each corner is therefore handed over under its own file name,
timed in ``shift`` mode (``scan_mode`` = 1, 40 ns clocks) with ``scan_en`` free, and the view check holds it to its
``scan_en`` arcs.

Release 3.0 is the derivative of commit f2eacce, built by one ``make signoff`` on a clean checkout with an empty
build folder together with Releases 1.0, 1.1 and 2.0, and signed off under its own configuration (run R17). The
sign-off figures of that run are given in the table below.

==============================================  ==============================================
Figure                                          R17
==============================================  ==============================================
Setup slack, slow corner                        +0.493 ns (parameter SRAM to ``u_csr.read_data[31]``)
Hold slack, fast and slow corner                +0.097 ns, +0.255 ns
Scan shift, setup and hold                      +1.209 ns, +0.097 ns
Utilization, die                                55.66%, 2,122,712 um2
Static IR drop                                  0.083%
Power, workload at typical                      52.0 mW
==============================================  ==============================================

12.6 Revision 3 of rre12
------------------------

Revision 3 of ``rre12`` adds ``STATUS`` [13] ``fb_waited`` (6.8) and reads 3 in ``CONFIG`` [7:0], so ``CONFIG``
reads 0x03030C03. Nothing on the sample pipeline or the loop path changes. The RTL, model and testbench of revision 3
are patches over the derivative's sources, applied by make to a further copy after the derivative's own patches.
Revision 3 is laid out afresh in Release 3.0's outline (12.6.1). Release 3.1 made it as a metal-only ECO on the
routed database of Release 3.0 with that release's spare cells (12.5.4), in which no cell was added, removed, moved
or resized, and 12.6.2 to 12.6.4 keep that ECO as the history of Release 3.1.

12.6.1 Layout
~~~~~~~~~~~~~

Revision 3 is laid out by the derivative's stages and settings in Release 3.0's outline with its pins, as the
low-power layout is (12.7.3), under the macro name ``rre12``. The ECO's plan relied on the exact gates that
synthesis gave Release 3.0's read data, and the derivative as laid out again in Release 8.0 has other gates there.
The derivative's base layers change anyway, so a metal-only change on them would no longer keep a frozen base. The
layout's own settings file, read after the derivative's, gives the SRAMs' inputs a hold uncertainty of 0.15 ns and
puts delay cells at the pin for a hold miss that repair leaves there, as the compact layout does (12.8.2), to hold
the banks' read address at the fast corner. The layout has spare clusters of its own, placed by the rule of 12.5.4,
and none of them is used.

Revision 3 is signed off under ``signoff/rre12_eco1.toml`` on the derivative's limits, with no frozen table and no
goals of an ECO. Its own checks are the proof of its final netlist against its RTL, its abstract against the
derivative's, its feed points against the derivative's committed ones, and the spare cells on the placed and
finished layouts. The ECO's scripts of Release 3.1 (``flow/eco12/``) stay in the tree outside the build and CI. They
last ran at commit 62b16a6, and Release 3.1 itself is commit dab0f2b.

12.6.2 Logic of the ECO in Release 3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flag is one spare flop with reset. Its Q stays in its scan chain, and its Q_N gives the inverted flag to the
next-state logic and the read term. Its next state is built from spare gates as

    D = (fb_valid & busy) | NOR(flag_n, NOR(write_status_n, NAND(hold_wstrb[1], hold_wdata[13])))

with one NAND2, two NOR2 and one AND-OR of one cluster. Its reset pin moves from the cluster's tie to a leaf of
the core flags' reset with room under the fanout of 8. The read terms join the register side of the read mux, one
logic level ahead of the gate that selects between register value and parameter memory data, so the memory's read
path into ``u_csr.read_data`` keeps its gates. Each term is ANDed, in inverted form, into an input of the NAND
that ORs the register values of its bit: ``NOT(status_select & flag)`` by an AND-OR and a MUX2 for bit 13, and
``NOT(config_select)`` by an AND-OR for bit 0. A NAND input is taken rather than the NAND's output because those
outputs are wired partly on Metal4.

The nets that the ECO reads are found by their function in the released netlist and proved by a SAT solver
against the register-level function (the ``STATUS`` and ``CONFIG`` selects and the status write from the address,
state and request registers), or proved to be what the register loads on a register read (the register side of
``read_data[13]`` and ``[0]``). Register outputs and the ``fb_valid`` port are taken through any of their buffered
copies, and the reset leaf is proved equal to the flags' reset.

12.6.3 Layout of the ECO in Release 3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Eight spare cells of clusters 16, 23 and 30 are used, as the table below gives them.

=========  ======================================================  ========================================
Cluster    Cells                                                   Function
=========  ======================================================  ========================================
23         flop_0, nand2_0, nor2_0, nor2_1, a21o_0                 flag and its next state
30         a21o_0, mux2_0                                          read term of ``STATUS`` [13]
16         a21o_0                                                  read term of ``CONFIG`` [0]
=========  ======================================================  ========================================

Each tapped net keeps its released wire and gains a branch that is routed on Metal2 and Metal3 and joins it by one
Via2 at a point of its wire that reaches its driver on Metal1 to Metal3 alone, so that no branch floats on an upper
metal while it is made and no diode is needed. The nets whose pins move (the two term nets and the ties of the used
cells) lie on Metal1 to Metal3 in Release 3.0 and are routed again there. Every other net is held, and the layers
from Via3 up are those of Release 3.0. A comparison of every drawn layer of the two GDS files finds four masks
changed, Via1, Metal2, Via2 and Metal3, within the five that the plan allowed. Metal1 is unchanged, since each Via1
enclosure lies within the cell pin that it lands on.

12.6.4 Sign-off of Release 3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.1 is revision 3 of commit dab0f2b, built by one ``make signoff`` on a clean checkout with an empty build
folder together with Releases 1.0, 1.1, 2.0 and 3.0, which came out at their released GDS bytes, and signed off under
``signoff/rre12_eco1.toml`` with Release 3.0's final DEF as its frozen start (run R19). The figures of that run
are given in the table below.

==============================================  ==============================================
Figure                                          R19
==============================================  ==============================================
Cells added, removed, moved, resized            0, 0, 0, 0
Nets rerouted                                   25
Layers from Via3 up, base layers, clock tree    unchanged
Setup slack, slow corner                        +0.493 ns (parameter SRAM to ``u_csr.read_data[31]``)
Hold slack, fast and slow corner                +0.097 ns, +0.255 ns
Scan shift, setup and hold                      +1.207 ns, +0.097 ns
Strict antenna deck                             0 violations
Power, workload at typical                      52.0 mW
==============================================  ==============================================


12.7 Low-power layout rre12lp
-----------------------------

``rre12lp`` is revision 3 of ``rre12`` (12.6) laid out afresh for lower power, as a drop-in for ``rre12``. Its top
module, GDS cell, LEF macro and Liberty cell are ``rre12``, and its outline, pins, pin order, TopMetal1 straps and
feed points, SRAM places and orientations, eleven scan chains and spare clusters are those of Release 3.0 (12.5).
Its clocks, modes, budgets, corners, derates and bounds are those of 12.5, and its function at every port, cycle and
register is that of revision 3. The target is the sign-off's power on the whole ``workload`` run of the bench, in
the functional mode at the typical corner, at most 46.8 mW, 10% below Release 3.1's 52.04 mW.

12.7.1 Breakdown
~~~~~~~~~~~~~~~~

Release 3.1's power (run R20) is given by group and by unit in the table below. The stepper banks' 4,092 flops are
clocked once in twelve cycles, but their data pins follow the shared step results, which change in every cycle, and
take about 8.5 mW of the stepper's 10.2 mW of register power. The engine's 1,057 flops sit behind a gate that is open
in 59% of the workload's cycles and hold in nearly all of them. The writer's 499 and the CSR block's 229 flops run on
the free clock and hold.

==============================  =========  ==============================  =========
Group                           mW         Unit                            mW
==============================  =========  ==============================  =========
Sequential                      26.78      Trajectory stepper              13.99
Combinational                   12.50      Clock tree buffers              7.04
Clock                           7.09       Farrow interpolator             6.13
Macro                           5.67       History banks (SRAM)            5.88
Leakage, in the groups above    0.01       Carrier rotator, epoch engine   5.04, 4.75
==============================  =========  ==============================  =========

12.7.2 Means
~~~~~~~~~~~~

The means are taken in the order of the shares, layout and synthesis first. Each enters through the low-power
layout's own files: a synthesis option file and a synthesis view of the constraints, a layout settings file read
after the derivative's, and a VCD of the workload at the ports. The stages read these settings with the released
values as defaults, so the low-power layout's files change no other layout. The table below gives each means with
the saving expected from the register and clock figures of R20 and the saving measured.

==================================  ==========================================  =============  =============
Share                               Means                                       Expected       Measured
==================================  ==========================================  =============  =============
Registers that hold                 clock gates inferred by synthesis from the  2 to 4 mW      2.9 mW (R21)
(engine, writer, sequencer)         enables of their hold multiplexers
Stepper banks' data pins            AND of each bank's step inputs with its     5 to 8 mW      6.1 mW (R22)
                                    own select (RTL)
Combinational logic                 power recovery on the workload's activity   under 1 mW     in the above
                                    down to a setup floor of +0.10 ns
Clock tree                          fewer free-running sinks below the root     under 1 mW     0.6 mW (R22)
SRAMs                               none: reads and writes are enabled only     0              0
                                    in cycles whose data is used
Hold buffers, leakage               none: 0.1 mW and 0.01 mW                    0              0
==================================  ==========================================  =============  =============

Synthesis infers 230 gates of ``sg13g2_slgcp_1`` for 1,297 register bits (1,024 of the engine, 112 of the writer,
92 of the summation and 69 of the sequencer). Synthesis keeps the hold multiplexer of a register behind a clear
that it takes as untimed, so its view of the constraints times the reset pins and ``scan_mode`` and ``scan_en`` as
inputs of their domains. The gates come with their test enable tied low, and the scan stage ties each to
``scan_en``, as the RTL's own gates are, so the chains shift through the flops behind them. Sets of fewer bits keep
their multiplexers, where a gate costs more than it saves.

The layout tool prices the workload's power in placement and in every repair, from the VCD of the workload run on
the patched RTL. After the tree, power recovery gives the setup slack above +0.10 ns to power and area, and the spare
flops, free until then, are kept from it with dont-touch as their gates and ties already are.

The stepper's isolation is the one RTL change. Each bank takes the shared step results through AND gates on its own
select, the same term that enables its clock gate, so its data pins stay still while its clock is stopped. A bank
loads only when its select is 1, and the AND then passes the step result unchanged, so every register holds the
value that it holds in revision 3 in every cycle. The patch stands in ``lowpower/``, which holds RTL patches only,
and adds 4,080 AND gates. It is proved against revision 3's stepper by an SBY proof of a miter of the two, with
the kit's gate modelled as a latch open while the clock is low and an AND: every output and every bank register of
one equals its twin in every cycle after the reset. The proof holds ``scan_en`` at 0, where the scan flops take
their scan input otherwise, and the channel index under twelve, as the frame sequencer gives it. The other RTL
files equal revision 3's byte for byte, and the bench, model and vectors are those of revision 3.

12.7.3 Floorplan, tree and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline, rows, macro places and grid are Release 3.0's, set by the derivative's settings file, which the
low-power layout reads before its own. The floorplan check holds the utilization of this held outline to at most
58%, and a figure under 54% would be reported as area freed, since gates that replace hold multiplexers make the
layout smaller and no cell is added to reach a size. The 4,080 AND gates of the isolation outweigh the multiplexers
that the gates replace, so the finished layout fills 56.4% of the core (R22). The tree is built by the same stage
as the derivative's, below the inferred gates, at a cluster size of 8 and a skew bound of 0.15 ns. The spare
clusters are placed by the same coverage rule, and their flops are on ``clk`` and in the chains.

12.7.4 Sign-off
~~~~~~~~~~~~~~~

``rre12lp`` is signed off under ``signoff/rre12lp.toml`` on the locked limits of the low-power layout, which fix the
power run, mode and corner and the power goal. Release 4.0 is commit 6e3798d, built by one ``make signoff`` on a clean
checkout with an empty build folder together with Releases 1.0 to 3.1, which came out at their released GDS bytes,
and its GDS equals that of R22 byte for byte (run R23). The trials and the release's figures are given in the table
below.

=====================================  ==============  ==============  ==================
Figure                                 Release 3.1     R21             R22 and R23
=====================================  ==============  ==============  ==================
Means                                  none            gates, pricing  and isolation
Power, workload at typical             52.04 mW        49.11 mW        42.66 mW
Setup slack, slow corner               +0.493 ns       +0.300 ns (1)   +0.370 ns
Hold slack, fast and slow corner       +0.097, +0.255                  +0.098, +0.249
Clock skew, port register skew         0.125, 0.059                    0.149, 0.061
Cells placed, utilization              49,857, 55.66%                  51,519, 56.36%
=====================================  ==============  ==============  ==================

(1) the flow's own figure after its routed repair; R21 was judged by the power check alone.


12.8 Compact layout rre12c
--------------------------

``rre12c`` is revision 3 of ``rre12`` (12.6) laid out afresh in a smaller outline, for a tape-out of the rig ASIC whose
die is priced against a tight budget. Its top module, GDS cell, LEF macro, Liberty cell and netlist module are
``rre12``, so the revision 3 bench runs on it unchanged, and it is signed off as ``rre12c`` under
``signoff/rre12c.toml``. It is not a drop-in for ``rre12``. The outline is new, and the pins keep their sides, layers,
shapes and order but are spaced to the new edges. The TopMetal1 supply straps keep their pitch under the chip's
TopMetal2 grid of 100 um, and the feed points are written again from the finished layout. The five SRAMs are placed
afresh from the data flow in the smaller core. The clocks, modes, budgets, corners, derates and bounds are those of
12.5, and the function at every port, cycle and register read is that of revision 3. The target is a die of at most
2,020,000 um2, the 313-row die of 12.8.1, 4.85% under Release 3.0's 2,122,712 um2. The locked limits of the compact
layout fix that goal and the power run.

12.8.1 Area budget
~~~~~~~~~~~~~~~~~~

The die goal is the 313-row die of the derivation of 12.5.1, the row count nearest 5% under Release 3.0, since 312
rows would need 5.45% and 314 rows would give only 4.25%. Its figures are given in the table below. The outline is
derived from a finished layout only, by the rule of 12.5.1, and ``scripts/area_breakdown.py`` prints the derivation
and the die against the goal.

=======================================================  ======================================
Figure                                                   Value
=======================================================  ======================================
Core, 3,448 sites by 313 rows                            1,655.04 x 1,183.14 um, 1,958,144 um2
Die                                                      1,681.54 x 1,201.10 um, 2,019,698 um2
Cells and SRAMs at 56% of the core, fill aside           at most 1,096,560 um2
SRAMs                                                    279,571 um2
Standard cells                                           at most 816,989 um2
Standard cells of Release 3.0's finished layout (R24)    866,679 um2
To be recovered                                          49,690 um2 (5.7%)
=======================================================  ======================================

Release 3.0 grows from 655,909 um2 of standard cells at synthesis to 866,679 um2 at the finish (R24). The scan swap
adds 103,668 um2, which no means recovers, because every register is already the kit's smallest scan flop. The rest
comes mostly from timing-driven global placement (58,090 um2, largely rebuffers), the clock tree stage (28,361 um2
net, with the tree and hold cells), the spare clusters (11,349 um2) and the tie cells (4,688 um2).

12.8.2 Means
~~~~~~~~~~~~

The means are taken in the order of the breakdown. Each enters through the compact layout's own files (a synthesis
option file, a synthesis view of the constraints and a layout settings file read after the derivative's), with the
released values as defaults, so no earlier layout changes. The table below gives each means with the saving that
the breakdown expects (R24). The savings measured on the trial stand in its record (R25).

====================================================  ========================
Means                                                 Expected, um2
====================================================  ========================
Clock gates from the register enables in place of     about 15,700
hold logic, test enable on ``scan_en``
Synthesis at high effort                              about 8,350
Hold margin of 0.03 ns, 0.10 ns at the SRAMs' inputs  4,000 to 6,000
Speed priced at half the default share of area        about 3,500
Power recovery down to a setup slack of +0.10 ns      about 6,100 (Release 4.0)
====================================================  ========================

The first four give about 31,000 to 35,000 um2, so the rest must come from the shorter wires of the smaller die and
from further means, which the trials measure. The trials (R25, R26) added three layout means and took the synthesis
to its highest effort. The table below gives the means of the frozen layout and what each measured.

====================================================  ==========================================================
Means in the frozen layout                            Measured
====================================================  ==========================================================
Clock gates from the register enables                 synthesis of revision 3 640,182 um2 against 655,909 um2
Synthesis at the highest effort                       908,249 um2 with the SRAMs by the synthesis estimate,
                                                      against 919,753 at medium effort (R26, R27)
Tree aiming at a slew of 200 ps at the slow corner    tree 15,834 um2 against 25,971 um2 at the builder's
                                                      92.5 ps (R26); clock slew 118 ps at typical (R27)
Hold margin of 0, the SRAMs' inputs at 0.10 ns        hold cells 5,922 um2 against 20,385 um2 in Release 3.0
Delay cells at SRAM inputs that repair leaves         closes the read-address hold at the slow corner (R27)
Recovery down to +0.10 ns after the tree and again    4,460 um2 on the global routes (R26)
on the global routes
Speed priced at half the default share of area        about 3,500 um2 at global route (R24)
====================================================  ==========================================================

Shared tie cells, smaller cells at the tree's leaves, a tighter skew limit, skew on purpose, slack spent on area in
placement and a placement that barred the smallest buffers were tried and not taken (R24, R26). The stepper's isolation of Release 4.0 (about 37,000 um2) is left out,
since the power goal does not need it. An RTL change that keeps revision 3's function with less logic is a patch in
``compact/``, which holds RTL patches only, and the built bench, model and vectors must equal revision 3's byte for
byte.

Release 8.1 adds three means in the layout's settings file, with the released values as defaults in the shared
settings (design review DR-C11 to DR-C13, R37). Every register of the clone patterns is judged by the reach, kept
from repair where its loads lie within it and cloned where they don't (``clone_every_register``), so that no
register with up to seven loads is left to placement's repair, which hung two buffer levels under one in Release
8.0. A scan input on such a held net whose hold the flow reads under 0.10 ns gets a delay cell at the pin
(``scan_hold_mend``). The repair on the routed design times each corner on its own copy of the extraction, the
capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one as the sign-off scales it
(``eco_rc_corners``).

12.8.3 Order of work
~~~~~~~~~~~~~~~~~~~~

The breakdown (R24) comes first, then a trial in Release 3.0's outline with every means, RTL patches included, taken
to a finished layout (R25). Ideas are judged at placement against the budget scaled by the growth from placement to
finish measured on the compact layout's own runs. The derived die is compared with 2,020,000 um2, and the outline is
frozen only when it meets the goal, at 313 rows or fewer. A derivation over the goal counts as one of the three
attempts, and the work goes on in Release 3.0's outline. Until the freeze the floorplan check holds the upper bound
of 58% alone and prints the derived die against the goal. From the freeze it holds 54% to 58% on the placed and
finished layouts, and the derivation joins this section. While ``compact/`` is empty, the layout's bench, coverage
and mutants are those of revision 3 and are not run twice in CI.

12.8.4 Derivation and frozen outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three finished layouts in Release 3.0's outline were derived, as the table below gives. The first two missed the
goal, and the third met it, so the outline was frozen from it (R26).

==========================================  ==================  ==================  ==================
Attempt, run                                First, R25          Second, R26         Third, R26
==========================================  ==================  ==================  ==================
Standard cells at the finish                825,750 um2         823,598 um2         816,422 um2
Cells and SRAMs, fill aside                 1,105,320 um2       1,103,169 um2       1,095,993 um2
Derived core                                315 rows            314 rows            313 rows
Derived die                                 2,045,253 um2       2,032,498 um2       2,019,698 um2
==========================================  ==================  ==================  ==================

The third attempt's figures follow the rule of 12.5.1 in the table below.

=================================================================  ==================================
Step                                                               Value
=================================================================  ==================================
Cells and SRAMs of the third attempt's layout, fill aside          1,095,993 um2
Core at 56% utilization, 1,095,993 / 0.56                          1,957,130 um2
Core height at 1.4:1, 1,182.4 um, in whole rows of 3.78 um         313 rows, 1,183.14 um
Die height, the core with 7.56 um south and about 10.4 um north    1,201.10 um
Die width, 1.4 x 1,201.10 um                                       1,681.54 um
Core width, the die less 13.44 um west and 13.06 um east           3,448 sites, 1,655.04 um
Core                                                               1,958,144 um2 (1.399:1)
Die                                                                2,019,698 um2
=================================================================  ==================================

In the frozen outline the first layout held 824,754 um2 of standard cells (56.4%), more than the third attempt,
since the stepper's paths failed setup after the tree and repair sized cells up (R27). The highest-effort synthesis
closed it at 814,519 um2, 1,094,089 um2 with the SRAMs and 55.87% of the core, within the budget.

Whatever the saving, the layout keeps revision 3's function at every port, cycle and register read, and full scan
with every flop a scan flop in eleven chains balanced within 10%. The spare clusters follow the coverage rule of
12.5.4 and carry dont-touch before any sizing step. The 8-stage sample pipeline, the feedback bound of 512 cycles,
stage balance at 60%, clone groups at 24, static IR drop within 2%, the clock checks' skew and port-register band,
and clean DRC and LVS hold as in Release 3.0. No function is removed and no logic is added to reach a size. Power
on the locked workload run (whole ``workload``, functional mode, typical corner) stays at most 52.04 mW, the figure
that Release 3.1 measured without the stepper's isolation.

12.9 Revision 4, long-window derivative rre12w
----------------------------------------------

``rre12w`` is revision 4 of the block at N = 12: revision 3 (12.6) with a history window of 128 samples a channel in
place of 64, for a later rig ASIC whose unit under test may stray further from the nominal trajectory. The largest
in-range delay grows from 59 to 123 samples, at N = 12 from about 5.2 us to 10.8 us. It is a macro of its own, not a
drop-in for ``rre12``: its top module, GDS cell, LEF macro, Liberty cell and netlist module are named ``rre12w``, the
instance paths inside stay those of ``rre``, and it is signed off as ``rre12w`` under ``signoff/rre12w.toml`` on the
locked limits of the long-window block. The ports, pin edges and order, clocks, modes, port budgets, reset lengths,
uncertainty, derates and corners are those of 12.5, with 11 scan chains, and the bounds are unchanged: 8 pipeline
stages, L legal from 3 to 40 with 512 cycles at L = 40, one channel-sample per cycle, stage balance at 60% of the
period, clone groups at 24, static IR drop within 2% a rail and Metal1 to TopMetal1. No register stage is added on the
sample pipeline or the loop path. The long-window layout's own files change no earlier layout.

12.9.1 Function
~~~~~~~~~~~~~~~

Revision 4 changes sections 6.3, 8.1, 8.2 and 8.3 and the ``CONFIG`` version as follows, and nothing else at any
port, cycle or register read.

- 8.1: four two-port 512 x 16 SRAMs (``RM_IHPSG13_2P_512x16_c2_bm_bist``) hold the history, 128 samples a channel.
  Sample n of channel c lies in bank n mod 4 at address 32 c + ((n div 4) mod 32), a 9-bit address, so at N = 12
  each bank uses 384 of its 512 words. Four consecutive taps still lie in four banks and are read in one cycle.
- 6.3: the delay is in range when 0 <= DQ <= 123 x 4096 (503,808). A delay out of range contributes zero and sets
  the channel's ``RANGE_FLAGS`` bit as before.
- 8.3: a tap with n >= w_c or n < w_c - 128 reads as zero and sets the channel's ``UNDERRUN_FLAGS`` bit; a tap with
  n < 0 reads as zero without a flag, as before.
- 8.2 and 8.4 are unchanged: the writer writes channel c's next sample only while w_c < r_c + 4, and frame k starts
  only when every enabled channel has w_c >= k + 3. At delay 123 the oldest tap that channel c reads in frame k is
  k - 124, the word that sample k + 4 replaces, and that sample waits until channel c has been read in frame k, so a
  write never meets a read of the same word. The oldest word that a write can replace in a slot is k - 125.
- ``CONFIG`` [7:0] reads 4, so ``CONFIG`` reads 0x03030C04, and ``STATUS`` [13] and every other register are as in
  revision 3.

The lower window bound cannot be reached through the ports. In channel c's slot of frame k the writer's lead is at
most 4 (w_c <= k + 4) and an in-range tap offset m = ceil(DQ / 4096) is at most 123, so the oldest tap,
k - m - 1 >= k - 124 >= w_c - 128, never lies below w_c - 128. The bench holds this with an assertion on every slot,
and its case at n = w_c - 128 reaches the bound with the writer at its full lead of 4, DQ in the top sample interval
(122 x 4096 < DQ <= 123 x 4096) and tap 0. A mutant of the lower compare therefore cannot be killed through the ports,
as the compare against w_c - 64 could not in revision 3.

The figures that change are given in the table below.

==============================================  ========================  ========================
Figure                                          Revision 3                Revision 4
==============================================  ========================  ========================
History SRAMs                                   4 x 256 x 16              4 x 512 x 16
Window, samples a channel                       64                        128
Bank address                                    8 bits, 16 c + (n/4)      9 bits, 32 c + (n/4)
                                                mod 16                    mod 32
Words used a bank at N = 12                     192 of 256                384 of 512
Largest in-range delay                          59 x 4096 (241,664)       123 x 4096 (503,808)
Largest delay at N = 12 (87.6 ns frames)        5.17 us                   10.78 us
Underrun when n <                               w_c - 64                  w_c - 128
Oldest tap at the largest delay                 k - 60                    k - 124
``CONFIG``                                      0x03030C03                0x03030C04
History SRAM size                               419.95 x 136.97 um        402.61 x 219.77 um
==============================================  ========================  ========================

12.9.2 Sources
~~~~~~~~~~~~~~

Revision 4 is a set of patches in ``window/`` over revision 3's sources, applied by make to a further copy after the
derivative's and revision 3's patches: the RTL, the reference model (a window argument, 64 by default, so that every
earlier bench is unchanged), the vector generator and the testbench. The bench runs every run of revision 3 at the
window of 128 and adds cases written from this section: delays across 0 to 123 samples with fractions, DQ at
123 x 4096 and one LSB above, a tap at n = w_c - 128, the 32-word wrap of each channel's addresses in every bank,
and a channel held at delay 123 while the writer waits on its lead.

12.9.3 Size and outline
~~~~~~~~~~~~~~~~~~~~~~~

The 512 x 16 macro is 402.61 x 219.77 um, so the five SRAMs take 403,415 um2 against 279,571 um2. The layout takes
the compact layout's means (12.8.2) as its own settings, so that no earlier layout changes. The die budget is the
estimate at 56% and 1.4:1 plus 5%, 2,362,000 um2, and the cell ceiling is 78,000. The outline was estimated at 331
rows from about 820,000 um2 of standard cells and derived at RTL freeze by the rule of 12.5.1 from the first finished
layout that met every target, which held 817,852 um2 of standard cells and 1,221,267 um2 with the SRAMs (R30). The
derivation is given in the table below. It gave the estimated outline, so the trial's floorplan is the frozen one.

=================================================================  ==================================
Step                                                               Value
=================================================================  ==================================
Cells and SRAMs of the layout at freeze, fill aside                1,221,267 um2
Core at 56% utilization, 1,221,267 / 0.56                          2,180,834 um2
Core height at 1.4:1, 1,248.1 um, in whole rows of 3.78 um         331 rows, 1,251.18 um
Die height, the core with 7.56 um south and about 10.4 um north    1,269.15 um
Die width, 1.4 x 1,269.15 um                                       1,776.81 um
Core width, the die less 13.44 um west and about 13 um east        3,646 sites, 1,750.08 um
Core                                                               2,189,665 um2 (1.399:1)
Die                                                                2,255,038 um2, 4.53% under the budget
=================================================================  ==================================

The floorplan follows the data flow of 9.4. The four banks form a 2 x 2 block in the south-west corner, the lower row
mirrored so that both rows face the write and tap channel of 30 rows between them, where the writer's registers and
the read capture flops are placed. The ``smp_*`` pins stand at the channel's west mouth, the parameter memory in the
north-west corner, and the interpolator, rotator and summation run east along the south half to ``out_*``.

In Release 8.0 the clone stage counts a load on an SRAM at its pin, as in 12.10.4, since a copy of
``u_sequencer.chan_s0`` that drove only a bank's read address had been placed inside the bank.

12.9.4 History read path
~~~~~~~~~~~~~~~~~~~~~~~~

The 512 x 16 macro reads more slowly than the 256 x 16: its ``B_CLK`` to ``B_DOUT`` delay at the slow corner is
6.25 to 6.67 ns across its table, against about 5.1 ns, with the same address and data setup and hold. With the 5%
late derate, 0.22 ns of uncertainty and the scan flop's setup of about 0.31 ns, the read S2 (SRAM to capture flop)
has a few tens of picoseconds on ideal clocks and misses once the tree clocks the banks later than the capture flops
(R30: -0.095 ns, the banks' clock 0.215 ns after the capture flops'). It is closed at its cause, in this order:

1. The banks' clock is made earlier as a branch of the tree. The clock pins of each column's two banks hang on an 8x
   buffer placed between them and fed from the tree net three levels above the leaves (``macro_clock_lift``),
   which advances them by about 0.28 ns and also sharpens their edge. Two levels gained only 0.087 ns on the
   workload's own tree. The advance is bounded by the setup slack of the paths into the banks' address and enable
   pins, whose row bits come from the slot's tap offset and had 0.392 ns after the tree.
2. A remainder would be taken by a later clock on the capture flops, borrowed from S3, with S3 held from synthesis
   on by a clock latency on the capture flops in the synthesis and placement constraints.

The first step closed the read (R30: +0.208 ns after the tree and +0.283 ns at sign-off, the address path +0.338
and +0.524 ns), so the second is not used, and S3 keeps its slack. No multicycle path, added stage or change of the SRAM's tied pins is used. Hold at the
bank inputs and the capture flops is read at both corners after the tree and on the finished layout by
``flow/history_report.tcl``.

12.10 Sixteen-channel derivative rre16w
---------------------------------------

``rre16w`` is revision 4 (12.9) at N = 16, the top of the range of 8 to 16 channels for which the block was
specified, for a later rig ASIC that serves a band with more satellites in view than twelve channels can render. It
is laid out afresh in an outline of its own and signed off at 137 MHz. It is a new macro, not a drop-in for
``rre12w``: its top module, GDS cell, LEF macro, Liberty cell and netlist module are named ``rre16w``, the instance
paths inside stay those of ``rre``, and it is signed off as ``rre16w`` under ``signoff/rre16w.toml`` on the locked
limits of the sixteen-channel block. The ports, pin edges and order, clocks, modes, port budgets, reset lengths,
uncertainty, derates and corners are those of ``rre12w``, except that the scan ports are 13 bits wide (12.10.5). The
bounds are unchanged: 8 pipeline stages (at most 16), one channel-sample per cycle, feedback to the first affected
output within 512 cycles, stage balance at 60% of 7.299 ns, clone groups at 24, static IR drop within 2% a rail,
Metal1 to TopMetal1, full scan and clock gating, and spare clusters by the coverage rule of 12.5.4. No register stage
is added on the sample pipeline or the loop path. The sixteen-channel layout's own files change no earlier layout.

12.10.1 Function
~~~~~~~~~~~~~~~~

The function is revision 4's at sixteen channels, bit-exact against the reference model built for sixteen channels.
The only RTL change is the top level's name and its parameters (``CHANNELS`` = 16, ``SCAN_CHAINS`` = 13). The figures
that N sets are given in the table below, beside those of ``rre12w``.

==============================================  ==========================  ==============================
Figure                                          ``rre12w``, N = 12          ``rre16w``, N = 16
==============================================  ==========================  ==============================
One output sample every                         12 cycles (87.6 ns)         16 cycles (116.8 ns)
R and E, frames                                 3 and 3                     2 and 2
Legal L                                         3 to 40                     2 to 29
Feedback to first output at the largest L       (40 + 2) 12 + 8 = 512       (29 + 2) 16 + 8 = 504
``CONFIG``                                      0x03030C04                  0x02021004
History words in use in each bank               384 of 512                  512 of 512
Parameter words in use in each buffer           96 of 128                   128 of 128
``smp_chan`` values dropped and flagged         12 to 15                    none
Per-channel register fields                     [11:0]                      [15:0]
Largest in-range delay, 123 samples             10.78 us                    14.36 us
Scan chains                                     11 (10 ``clk``, 1           13 (12 ``clk``, 1
                                                ``axi_clk``)                ``axi_clk``)
==============================================  ==========================  ==============================

At N = 16, R = E = ceil(32 / N) = 2, so the engine uses its budget of 32 cycles a channel exactly, as at N = 8. The
RTL derives both from N (``ENGINE_LATENCY`` = (32 + 15) / 16 = 2) and clamps L to the range from E to
``LATENCY_MAX`` = 504 / 16 - 2 = 29.
Sample n of channel c lies at bank address 32 c + ((n div 4) mod 32), so channel 15 takes words 480 to 511 of every
bank and the 9-bit address reaches 511. The parameter word index {buffer, channel, word} uses all 128 words of each
buffer, so every word address from 0x400 to 0x7FC belongs to a live channel. Words 6 and 7 of each channel stay
free, as in 5.3.

A 4-bit ``smp_chan`` carries no value of N or above at N = 16. Every sample is therefore written, ``STATUS`` [11]
``bad_channel`` is never set, and the drop path of bad channel codes is unreachable. The writer's test compares the
channel index with N on five bits and is never true at N = 16. A mutant that removes the test or the drop is
equivalent at N = 16 and cannot be killed through the ports.

12.10.2 Sources
~~~~~~~~~~~~~~~

``rre16w`` is a set of patches in ``sixteen/`` over revision 4's sources, applied by make to a further copy after
those of ``derivative/``, ``eco/rre12/`` and ``window/``. The RTL patch sets the top level's name and parameters. The
reference model, the vector generator and the testbench have patches of their own. The bench runs every run of
revision 4 at N = 16, and its assertion of the lower window bound (12.9.1) compares the channel index on a type wider
than four bits, so that it is checked on every slot at N = 16. The bad-channel steps of the ``errors`` and ``axi_regs``
runs are left out at N = 16, because no channel code is out of range, and the bench lists them as left out. New
cases cover the following:

- the feedback bound at L = 29 (504 cycles), with ``LOOP_LATENCY`` writes of 30 and 1 clamped to 29 and 2;
- channel 15's words at the top of each bank (address 511) and their wrap;
- every word of both parameter buffers written over AXI and read back, and AXI writes into live words during an
  epoch with the engine at its full budget of 32 cycles a channel;
- ``smp_chan`` = 15 accepted, with ``STATUS`` [11] never set;
- all 16 channels at delay 123 through a rendering pause;
- ``CONFIG``.

12.10.3 Size and outline
~~~~~~~~~~~~~~~~~~~~~~~~

The five SRAMs take 403,415 um2, as in 12.9.3. The standard cells are estimated from ``rre12w``'s layout at its
freeze (12.9.3), with the stepper's per-channel banks grown by a third and the sequencer and the engine grown to
sixteen channels. The estimate is given in the table below.

=================================================================  ==================================
Item                                                               Estimate
=================================================================  ==================================
Standard cells                                                     about 1,014,000 um2
SRAMs                                                              403,415 um2
Cells and SRAMs                                                    about 1,417,400 um2
At 56% utilization and 1.4:1                                       about 2,531,000 um2
Die budget, the estimate plus 5%                                   2,657,000 um2
Placed cells, and the ceiling at twice that count                  about 52,000, ceiling 104,000
Trial outline, core                                                3,866 sites by 351 rows
Trial outline, die                                                 1,882.65 x 1,344.75 um, 2,531,694 um2
=================================================================  ==================================

The trial outline takes the estimate of 2,531,000 um2 as its die, so its core of 1,855.68 x 1,326.78 um
(2,462,079 um2) would hold the estimated cells and SRAMs at 57.6%. Trial synthesis gave 39,074 cells and 728,814 um2
of standard cells, against ``rre12w``'s 35,256 and 629,290 um2 (R32), and the first finished layout on the bench's
own activity held 958,860 um2 of standard cells, 55.3% of the trial core with the SRAMs. The outline was derived
from that layout at RTL freeze by the rule of 12.5.1, as the table below gives (R33).

=================================================================  ==================================
Step                                                               Value
=================================================================  ==================================
Cells and SRAMs of the layout at freeze, fill aside                1,362,274 um2
Core at 56% utilization, 1,362,274 / 0.56                          2,432,633 um2
Core height at 1.4:1, 1,318.2 um, in whole rows of 3.78 um         349 rows, 1,319.22 um
Die height, the core with 7.56 um south and about 10.4 um north    1,337.20 um
Die width, 1.4 x 1,337.20 um                                       1,872.08 um
Core width, the die less 13.44 um west and about 13 um east        3,845 sites, 1,845.60 um
Core                                                               2,434,752 um2 (1.399:1)
Die                                                                2,503,345 um2, 5.78% under the budget
=================================================================  ==================================

Laid out again in the frozen outline, the layout holds 1,363,505 um2 of cells and SRAMs, 56.0% of the core, and
derives the same outline. The floorplan is that of ``rre12w`` (12.9.3) in the larger outline. The stepper's sixteen
banks are placed freely, as in every layout since the derivative's trial, where a region for them had cost 0.96 ns
against free placement, and no region was tried.

12.10.4 History read path
~~~~~~~~~~~~~~~~~~~~~~~~~

The read is closed as in 12.9.4, with the lift derived again for this layout. After the first tree, with the banks'
clock pins on the tree's leaves, the read missed by 0.051 ns on 20 of its 64 ends, the banks' clock arriving 0.135 ns
after the capture flops', and the read address kept +0.366 ns. The advance had to exceed 0.051 ns and stay well under
0.366 ns. Two levels above the leaves moved the banks' clock by 19 ps on this tree and left the read at -0.043 ns.
Three levels advanced it by 0.432 ns and left the read +0.344 ns and the address +0.336 ns, so the layout takes three
levels (``macro_clock_lift`` 3). No later clock on the capture flops is needed, so S3 keeps its slack with no clock
latency to hold it (88.4% of the period on the routed stage balance, R33). The clone stage counts a load on an SRAM
at its pin in this layout, since a copy of ``u_sequencer.chan_s0`` whose whole load was one bank's address had been
placed at the bank's centre, inside its keep-out (R32).

12.10.5 Scan
~~~~~~~~~~~~

Scan follows section 10 in 13 chains (``SCAN_CHAINS`` = 13), so ``scan_in`` and ``scan_out`` are [12:0]. Chains 0 to
11 are ``clk`` chains of about 727 flops each, which keeps ``rre12w``'s chain length, and the ``axi_clk`` chain is
last, with index 12.
