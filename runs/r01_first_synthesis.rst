.. ----------------------------------------------------------------------------
.. r01_first_synthesis.rst : first synthesis and the channel count
.. ----------------------------------------------------------------------------

===========================================
R01 First synthesis and the channel count
===========================================

The full RTL was synthesized at the slow corner (slow_1p08V_125C) with the functional constraints, registers kept
by name and polarity, for CHANNELS = 12, 8 and 16. The counts below come from the synthesis reports of those runs
(``results.txt`` and ``cells.txt`` in each run folder). Logic cells leave out buffers and ties.

=====  =========  =========  ===========  ==============================  ========================
N      Cells      Registers  Logic cells  Area with SRAMs, um2            Estimated WNS, ns
=====  =========  =========  ===========  ==============================  ========================
12     39,154     7,124      38,274       936,178                         -1.62
8      35,342     5,572      34,589       837,166                         -1.35
16     43,040     8,676      42,287       1,036,489                       -2.17
=====  =========  =========  ===========  ==============================  ========================

The estimated slack is the synthesis tool's own figure, with ideal clocks and wires by fan-out and before any
repair, and is not a timing result. Placement gives the real one (R02, R03).

No legal N reaches the planned 31,000 logic cells. The epoch engine (about 10,100 cells, mostly its 32 x 18
multiply-accumulate and the 377-bit holding register) and the interpolator and rotator (about 12,300 cells) do not
scale with N. Each channel adds about 900 cells, nearly all of them its 341 stepper flops and their share of the
N-way select. N = 8 comes nearest, at 11.6% above the plan, and was chosen. The design then renders eight channels at
17.125 MHz per channel.

What was not done: no cells were removed to approach the plan. The interpolator's H3 and H2 could be 16 bits and Y
11 bits (about 300 cells), which would need a change of the declared formats.
