.. ----------------------------------------------------------------------------
.. r35_axi_reset.rst : the AXI port in a core reset, change and relaid layouts
.. ----------------------------------------------------------------------------

========================================================
R35 The AXI port in a core reset, and the relaid layouts
========================================================

The AXI port took an AW, W or AR for up to two ``axi_clk`` edges after ``rst_n`` fell, since the AXI side saw the
core reset only through the two flops of ``u_core_state_sync``, which only the AXI reset cleared, and its ready
flags were registered from that view. Such an access was answered SLVERR. The requirements ask that no port accept a
transfer while the logic behind it is in reset. The change (commit 918b46f) clears the view with the core reset as
well, gates the three ready outputs and the port's capture with it, and removes the bridge's refusal state, which
no capture can reach once the capture is gated. A reading of the change found that the view, now falling between
edges, fed the bridge's transaction state directly, so that a fall close to an edge could leave the state in
RESPOND with no response raised (design review, DR-R1). The bridge now reads the view through one more register.

The bench
=========

Every layout's bench derives from the frozen bench, which samples the AXI handshakes at the falling edge of
``axi_clk``. On the changed RTL its ``resets`` run failed with 189 errors, among them:

.. code-block:: text

   BENCH ERROR ... AXI side accepted AW or AR while a response was still owed
   BENCH ERROR ... AXI write to ... not answered in ... AXI cycles
   BENCH ERROR ... core reset at offset 22 of frame 51: write to ... answered xx (cut 1)

A ready now falls between that sample and the rising edge when ``rst_n`` falls there, and the reset tasks allowed an
access up to three AXI cycles into a core reset. The change's own bench patches (``reset/``) settle each handshake at
the rising edge, check the readies 1 ps after the fall and at every edge of the reset, hold every response to one
rule, and end the ``resets`` run with a sweep of the fall across both clocks' phases around 126 reads and 126 writes.
On Release 1.0's bench the sweep reports:

.. code-block:: text

   BENCH NOTE reset acceptance sweep: 126 reads and 126 writes; taken before the fall 89 and 89 (SLVERR 48 and 48);
   waited through the reset 19 and 19; presented during it 18 and 18; edges refused 282 and 282; falls after the
   sample with a ready high 6 and 6; requests in each eighth of the AXI period at least 30; falls in each eighth of
   the AXI and core periods at least 30 and 24

Every run of every layout's bench passed on the changed RTL in the simulator (95 runs). On the RTL before the change
the ``resets`` run failed in every tree, with 328 errors at Release 1.0 and 339 at ``rre16w``:

.. code-block:: text

   BENCH ERROR 3721.897 ns, cycle 509: AXI ready high while the core reset pin is low
   BENCH ERROR 3729.017 ns, cycle 510: AXI side took AW, W or AR at an edge while the core reset pin was low
   BENCH ERROR 3751.177 ns, cycle 513: write accepted at 3729.017 ns answered 10 (data 00000000) at 3743.657 ns,
   AXI edge 0 after the core reset pin fell at 3685.461 ns
   BENCH FAIL (328 errors)

The first form of the patch ran its checks as branches of one ``fork`` in a task, and the sign-off's coverage build
did not compile it (``'__Vfork_11__sync' was not declared in this scope``), since the simulator's code generator
splits the process and leaves the join's synchronizer in another piece. The checks now run as processes of their own,
with the same messages and the same logs in the simulator, and ``bench`` and ``coverage`` passed on ``rre``,
``rre-eco1`` and ``rre16w``. The workload run's activity of the design is unchanged, and the four layouts priced on it
came out at the same DEF bytes. The four-state check (``tests/xcheck_tb.sv``) refuses AW, W and AR whenever the core
is in reset; it passes on the change and fails on its case and on the RTL before the change.

The layouts
===========

The sign-off's ``crossings`` check found the core reset's new path into the AXI side unlisted (``u_core_reset.
second_stage (clk) to u_core_state_sync.second_stage (axi_clk)``), and each configuration lists it with its reason.
Laid out again at 4 threads, four layouts stopped in the flow:

- Release 1.1's splice failed with ``splice: chain 7 breaks after 225 flops``. Its trace of each chain link follows
  buffers to the next scan input, at most six deep, and ``u_csr.carrier_k[14]`` reaches its link's scan input six
  buffers down its own fanout tree. The trace now follows up to twelve.
- The long-window layout stopped at the spare cluster search with ``8 registers out of reach of every free centre``:
  copies of ``u_sequencer.chan_s0`` that drive only a bank's read address were placed at the bank's centre, inside
  its keep-out. The layout counts loads on an SRAM at their pins, as ``rre16w`` does. It then stopped on one
  register, ``u_reader.mu_s1[3]``, that global placement left over bank 3 at (572.1, 466.3) um. Macros now go to the
  search as a record of their own, and a register over one counts at the nearest point of its edge.
- Revision 3's metal-only ECO stopped in its plan with ``read_data[0] joins the memory in sg13g2_a21oi_1, not an
  AND-OR``, and on the next synthesis at ``read_data[13]`` in a ``nor3``. The plan needs the gates that synthesis
  gave Release 3.0. Since the derivative's base layers change anyway, revision 3 is laid out afresh in Release 3.0's
  outline by the derivative's stages. That layout finished with a hold miss of 0.029 ns at the fast corner at
  ``g_bank[0].u_bank.u_sram/B_ADDR[6]``, and with the compact layout's SRAM input hold margin and delay cells at the
  pin it finished at +0.102 ns.
- Three layouts built side by side in one build folder raced on the shared source stamps (``mv: cannot stat
  'build/rre_eco1/stamps/sources.sum.new'``). Each make now writes a stamp's sum to a file of its own first.

The flow's own figures at the finish stage of the relaid layouts, at 4 threads, are given in the table below. The
sign-off's figures are R36's.

================  ==================  ==================
Layout            Setup, ns           Hold, ns
================  ==================  ==================
``rre``           +0.425              +0.091
``rre-eco1``      +0.111              +0.091
``rre150``        +0.142              +0.098
``rre12``         +0.386              +0.098
``rre12-eco1``    +0.493              +0.102
``rre12lp``       +0.246              +0.097
``rre12c``        +0.131              +0.054
``rre12w``        +0.168              +0.073
``rre16w``        +0.245              +0.068
================  ==================  ==================

Not run here: gate-level runs and the mutant draw on every layout, which the release run R36 makes.
