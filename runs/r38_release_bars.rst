.. ----------------------------------------------------------------------------
.. r38_release_bars.rst : the release bars on Release 8.0's other eight layouts
.. ----------------------------------------------------------------------------

===================================================================
R38 The release bars on Release 8.0's other eight layouts
===================================================================

Release 8.0's run R36 judged every layout with ``make signoff`` and recorded the figures, but ran no release run,
so the release bars (``signoff run --release``) had not been applied to its layouts. This run applies them to the
eight layouts that Release 8.1 keeps, on the build of the release run R37: a clean clone of commit 136790c, on which
each of the eight finished DEFs and GDS files equals R36's byte for byte. Each ran on its own, one after the other,
as ``signoff run signoff/NAME.toml --release -j 7 --out build/signoff/NAME-release``, with ``runs/signoff.csv`` of
136790c, which holds R36's figures for these layouts, under the record check. CI ran beside the first of them on 8
threads.

.. code-block:: text

   SIGNOFF PASS rre: 30 passed; not applicable: frozen, rebuilt, levels, faults                 751 s
   SIGNOFF PASS rre-eco1: 30 passed; not applicable: frozen, rebuilt, levels, faults            649 s
   SIGNOFF PASS rre150: 30 passed; not applicable: frozen, rebuilt, levels, faults              644 s
   SIGNOFF PASS rre12: 30 passed; not applicable: frozen, rebuilt, levels, faults               748 s
   SIGNOFF PASS rre12-eco1: 30 passed; not applicable: frozen, rebuilt, levels, faults          737 s
   SIGNOFF PASS rre12lp: 30 passed; not applicable: frozen, rebuilt, levels, faults             740 s
   SIGNOFF PASS rre12w: 30 passed; not applicable: frozen, rebuilt, levels, faults              722 s
   SIGNOFF PASS rre16w: 30 passed; not applicable: frozen, rebuilt, levels, faults              846 s

Each run's record check passed 17 of 17 items against R36's figures, so no figure of R36 moved. With R37's
``--release`` run of ``rre12c``, all nine layouts of Release 8.1 now pass the release bars.

CI (``.ci/run``) ran on a clean clone of commit 4988327, which adds R37's records and documents to 136790c: its 23
steps passed in 20 minutes 2 seconds, the steps of its two lanes adding up to 1,132 and 1,059 seconds.

Not run: the power breakdown by class.
