.. ----------------------------------------------------------------------------
.. r32_sixteen_trial.rst : sixteen-channel trial, classes and the bank clock
.. ----------------------------------------------------------------------------

=====================================================================
R32 Sixteen-channel trial: cells, classes and the bank clock lift
=====================================================================

Revision 4 at sixteen channels (``sixteen/rtl.patch`` over revision 4) was synthesized with ``make sixteen-synth
THREADS=8`` and laid out with ``make sixteen-layout THREADS=8`` in the estimated outline of 3,866 sites by 351 rows
(die 1,882.65 x 1,344.75 um), with the compact layout's means as the layout's own settings (``flow/rre16w.tcl``).
The bench of revision 4 at N = 16 was not yet written, so the power pricing of these layouts read the workload
activity of ``rre12w``'s own bench. Its twelve channels leave the stepper banks of channels 12 to 15 at the
default activity. Endpoints were counted by class with ``flow/class_report.tcl`` (``make sixteen-classes``) and the
history read and address with ``flow/history_report.tcl`` (``make sixteen-history``).

The read at N = 16
==================

Every RTL file of revision 4 was searched for casts to the channel width, 4-bit slices, literal channel numbers and
constants of N = 12, and each hit was read at N = 16. Every channel index is 4 bits wide and reaches 15 exactly.
The writer's bad-channel test compares ``{1'b0, head_chan}`` with ``5'(CHANNELS)``, so it is never true at 16 and
the drop path cannot be reached. The writer's passed mask is built on ``CHANNELS`` bits. The sequencer's
``BEFORE_LAST`` (``4'(14)``) and the engine's ``LAST_CHANNEL`` (``4'(15)``) fit in four bits. R and E are (32 + 15)
/ 16 = 2, the clamp of L is 504 / 16 - 2 = 29, and ``CONFIG`` reads 0x02021004. The bank address ``{chan_s0, row}``
is 9 bits and reaches 511, and the parameter address ``{buffer, chan, word}`` uses every word of both buffers. No
defect that only N = 16 reaches was found, so the RTL patch sets only the top level's name and parameters.

The model, the vector generator and the testbench were read line by line by the bench's author, who did not write
the RTL. Thirteen findings changed behaviour at N = 16. Among them are the window check's ``smp_chan <
4'(CHANNELS)``, which is 0 at N = 16 and left the w_c - 128 assertion vacuous (the ``window`` run then failed with
no slot at the bound), the bad-channel steps of ``errors`` and ``axi_regs``, which would have sent codes 13 and 14
into live channels and 16 as channel 0, the generator's N = 12 constants and 12-entry tables, and a latency figure
that was printed but never asserted. The fixes are in ``sixteen/bench.patch`` and ``sixteen/model.patch``, and the
bench's opening comment lists the steps that N = 16 leaves out.

Synthesis
=========

The highest-effort synthesis took 2 minutes 58 seconds. The table below gives its counts beside ``rre12w``'s.

==========================================  ==================  ==================
Figure                                      rre12w (R29)        rre16w (R32)
==========================================  ==================  ==================
Cells                                       35,256              39,074
Standard cells, synthesis estimate          629,290 um2         728,814 um2
Scan flop candidates (dfrbpq)               7,155               8,711
Inferred clock gates                        233                 237
==========================================  ==================  ==================

The four further stepper banks add 1,556 flops and 99,524 um2. The count is 38% of the ceiling of 104,000.

A first placement stopped in the scan stitch stage: the spare cluster check found 8 registers out of every cluster's
reach, each in the middle of a history bank. They were copies of ``u_sequencer.chan_s0`` whose whole load was one
bank's read address, and the clone stage had put each at the centroid of its loads, counted at the centre of the
bank. The setting ``clone_macro_pins`` (off for the earlier layouts) counts a load on an SRAM at its pin, and the
copies were then placed beside the banks' address pins.

Placement and the tree
======================

The placed design held 1,362,712 um2 with the SRAMs, 55% of the trial core. With ideal clocks no class failed. The
history read kept +0.057 ns on all 64 ends, the read address more than 0.5 ns, and S1 (``u_sequencer.frame_s0`` to
``u_reader.oldest_s1``) +0.461 ns.

After the first tree, with the banks' clock pins on the tree's leaves, only the history read failed: by 0.051 ns on
20 of its 64 ends. The banks' clock arrived 0.135 ns after the capture flops' (1.678 against 1.543 ns at the slow
corner), and the read address kept +0.366 ns. The lift of 12.9.4 was derived again from these two figures: the
advance must exceed 0.051 ns, and the address bounds it at about 0.37 ns. The table below gives the tree stage for
the three settings from the same placement.

=============================================  ==================  ==================  ==================
Figure after the tree                          Leaves              Two levels          Three levels
=============================================  ==================  ==================  ==================
Bank clock latency, worst read, slow           1.678 ns            1.659 ns            1.246 ns
Capture flop clock latency, same path          1.543 ns            1.518 ns            1.518 ns
History read setup (S2), slow                  -0.051 ns           -0.043 ns           +0.344 ns
Read address setup, slow                       +0.366 ns           +0.390 ns           +0.336 ns
Read address hold, slow and fast               +0.248, +0.118 ns   +0.420, +0.194 ns   +0.416, +0.170 ns
Write port hold, slow and fast                 +0.427, +0.185 ns   +0.392, +0.148 ns   +0.387, +0.141 ns
S1 (to ``u_reader.oldest_s1``), slow           +0.335 ns           not read            +0.372 ns
Flow's finish, setup and hold                  +0.033, +0.066 ns   -0.030, +0.044 ns   +0.213, +0.068 ns
=============================================  ==================  ==================  ==================

Two levels above the leaves moved the banks' clock by only 19 ps on this tree. Three levels advanced it by 0.432
ns, 0.272 ns ahead of the capture flops, and left the read and the address about equal, so the layout takes three
levels. The address lost only 30 ps, which was not traced further. No later clock on the
capture flops was needed, so S3 keeps its slack and no clock latency holds it. Hold at the bank inputs stayed above
+0.14 ns at the fast corner in every setting.

Unchecked here
==============

These layouts priced power on ``rre12w``'s activity, and neither the bench of revision 4 at N = 16 nor the sign-off
ran on them. The first layout on the bench's own activity, the frozen outline and the first sign-off are R33.
