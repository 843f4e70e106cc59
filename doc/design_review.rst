.. ----------------------------------------------------------------------------
.. design_review.rst : design review findings and their coverage
.. ----------------------------------------------------------------------------

=============
Design review
=============

1 Findings on the plan
======================

The plan was read against the statement of work before any design work. Each finding below is a failing case that
was worked through the plan, with its severity, the change that followed and the test or run that covers
it. Bench runs are named by their ``+test=`` argument, model tests by their function in the model's test file, and
scripts by their path.

=====  ========  =====================================================  ======================================  ==============================
ID     Severity  Failing case                                           Fix                                     Covered by
=====  ========  =====================================================  ======================================  ==============================
DR-01  high      Delay 5.25 read taps 94 to 97 in frame 100 and         m is the ceiling of the rounded delay,  bench ``delay_sweep``; model
                 evaluated x(95.25) instead of x(94.75). Code jumped    taps k - m - 1 to k - m + 2, fraction   ``test_pure_delay_sine``
                 two samples at each integer crossing.                  m - DQ above tap k - m (spec 6.3).
DR-02  high      One result register and an engine starting at F:       The engine starts channel c E frames    bench ``loop_min`` and
                 with L = 8 and R = 3 channel 0 loaded channel 1's      before its load, L legal from E to      ``loop_max``
                 terms.                                                 504/N - 2 (spec 9).
DR-03  medium    The frame-sum clamp was an arithmetic stage of         S7 leaves the products in carry-save    scripts/stage_balance.py on
                 1.5 ns, under the 4.38 ns floor, and S7 was over       form, S8 adds, rounds and saturates     placed timing
                 the window at 6.0 ns.                                  (spec 7).
DR-04  medium    Polynomials anchored at the feedback frame rewound     Each buffer has a reference frame and   bench ``loop_min`` (stale
                 the delay on a missed swap and moved by the 11,416     the shift runs from it to the load      epoch, unequal epochs); model
                 or 11,417 frames between words.                        frame (spec 6.6, 9).                    ``test_buffer_reuse``
DR-05  low       csr_block in the AXI domain: an AXI reset cleared      csr_block is in the core domain,        bench ``resets``
                 rendering controls and status crossed unsynchronized.  behind the handshake (spec 3, 4.3).
DR-06  high      An AXI reset during a pending write left the core's    The core treats the request as low      bench ``resets`` (reset in each
                 acknowledge high, and the first write after reset      while it sees the AXI side in reset,    cycle of a transfer, access
                 was answered by it and lost.                           and the AXI side waits for the          in the first cycle after)
                                                                        acknowledge low (spec 4.3).
DR-07  medium    Ten active satellites at N = 12: the writer refused    Enable mask, start test over enabled    bench ``errors``
                 channel 0's fifth sample and frame 0 never started.    channels only (spec 8.4).
DR-08  low       Delay 60.0 read tap k - 61, the word that sample       Range 0 to 59 samples (spec 6.3).       bench ``delay_sweep``
                 k + 3 was writing in the same frame.
DR-09  low       The first epoch after reset compared every channel     A loaded bit per channel gates the      bench ``errors``; model
                 against a cleared delay and set every miss flag.       compare (spec 9).                       ``test_miss_flag``
DR-10  high      The stage window assumed 0.2 ns of setup, but scan     Window 4.4 to 5.85 ns, S7 work moved    placed timing with scan flops
                 flops need 0.34 to 0.40 ns, so S7 was over it.         into S8.                                and scripts/stage_balance.py
DR-11  medium    A clone with 24 sinks breaks the kit's fanout limit    A clone drives at most 8 pins, or 24    scripts/clone_report.py and
                 of 8, and a buffer level adds about 0.3 ns.            behind one buffer level.                sign-off's electrical check
DR-12  medium    The parameter memory flush with the north edge sat     Memory in the north-west corner, fb     scripts/check_floorplan.py and
                 under the fb pins, which had no access below Metal5.   pins east of it.                        feedback port timing
DR-13  low       The area table implied 35,000 cells in the layout      31,000 is the synthesized logic cell    synthesis record in runs/
                 against a target of 31,000.                            count, buffers and ties aside.
=====  ========  =====================================================  ======================================  ==============================

2 Findings of the second review
===============================

A second reading of the plan found the cases below. Each was settled in the specification and the reference model
before the RTL was written.

=====  ========  ===================================================  ======================================  ==============================
ID     Severity  Failing case                                         Fix                                     Covered by
=====  ========  ===================================================  ======================================  ==============================
DR-14  high      A reused buffer with reference frame 0 at            The nominal cubic is shifted to the     model ``test_velocity_growth``;
                 F = 11,417 added the velocity deviation at frame 0   load frame first, and the deviation is  bench ``loop_min``
                 and shifted it by 11,417 + L + cR frames, about      added there as P + V s_c and V
                 half an L1 cycle too much.                           (spec 6.6).
DR-15  medium    A mask set between channels 4 and 5 of one source    Disabled channels are written and       bench ``errors``; model
                 sample stored channels 0 to 4 one sample early for   counted under the same lead limit,      ``test_mask_change``
                 the whole run, with no flag.                         and the mask acts only on the start
                                                                      test and the sum (spec 8.2, 8.4).
DR-16  high      After 36 idle input cycles the newest sample fell    Before each frame every enabled         bench ``errors`` (long input
                 to k and never recovered, so tap k + 1 read zero     channel must hold w_c >= k + 3, else    stall); model
                 until a reset.                                       the frame count and out_valid are held  ``test_hold_recovery``
                                                                      (spec 8.4).
DR-17  medium    rst_n falling just before a clock edge during a      Every flop that drives a parameter      bench ``resets`` (core reset in
                 granted write cleared the address and select         memory pin, the engine's request        each AXI cycle of a transfer,
                 asynchronously inside the SRAM's setup window.       included, takes the reset               neighbouring words kept). A
                                                                      synchronously on assertion (spec        zero-delay simulation cannot
                                                                      4.1).                                   show the race itself.
DR-18  medium    Clearing enable just after the edge that set         A disable takes effect at a frame       bench ``enable_stop`` (enable
                 out_valid froze the gated pipeline with out_valid    boundary, and the pipeline clock runs   cleared in every slot)
                 high.                                                until the frame has left S8 and
                                                                      out_valid is low (spec 8.4, 10).
=====  ========  ===================================================  ======================================  ==============================
