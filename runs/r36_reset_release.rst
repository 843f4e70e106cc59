.. ----------------------------------------------------------------------------
.. r36_reset_release.rst : Release 8.0, every layout with the AXI port's reset change
.. ----------------------------------------------------------------------------

==============================================================
R36 Release 8.0, every layout with the AXI port's reset change
==============================================================

Release 8.0 is commit 4de38bf. A clean clone of commit 5274595, with an empty build folder, ran ``make signoff
THREADS=4 SIGNOFF_ARGS="--record -j 10"``, which laid every layout out from its sources at 4 threads, built the views
and judged each layout with ``signoff`` and the project's own scripts, in 240 minutes 25 seconds. Eight layouts gave
SIGNOFF PASS. ``rre-eco1``, then still the functional ECO of Release 1.1 on the relaid ``rre``, passed every check
but its own goal of rerouted nets:

.. code-block:: text

   FAIL  goals        6 of 7 items passed, 0 s
           fail nets_rerouted: 474 (at most 450)
   SIGNOFF FAIL rre-eco1 (not signed off): 29 passed; failed: goals; not applicable: rebuilt, levels, faults, record

The piece's path into ``u_sum.saturated_s8`` missed by 0.417 ns after the splice on the relaid base, where Release
1.0's had left +0.019 ns, and the repair added or resized 139 cells. Commit 4de38bf lays revision 2 out afresh in the
release's outline instead, and differs from 5274595 only in that layout's make rules and sign-off configuration. The
same clone then checked it out and ran ``make eco-signoff`` with the same arguments on the same build, in 19 minutes
20 seconds. The finished DEF of each of the other eight equals that of a working build of the same commit at 4
threads byte for byte, and the picture of ``rre16w`` was drawn from that build.

CI (``.ci/run``) ran on a clean clone of adfff5b, which holds 5274595 and the change's documents, while the release
run was in its first layouts: its 23 steps passed in 20 minutes 15 seconds, the lanes taking 1,132 and 1,048
seconds. It ran again on a clean clone of 4de38bf while the release run went on: 23 steps passed in 20 minutes 7
seconds, the lanes taking 1,145 and 1,056 seconds.

Verdicts
========

.. code-block:: text

   make signoff at 5274595:
     SIGNOFF PASS rre: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
     SIGNOFF FAIL rre-eco1 (not signed off): 29 passed; failed: goals; not applicable: rebuilt, levels, faults, record
     SIGNOFF PASS rre150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
     SIGNOFF PASS rre12: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
     SIGNOFF PASS rre12-eco1: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
     SIGNOFF PASS rre12lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
     SIGNOFF PASS rre12c: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
     SIGNOFF PASS rre12w: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
     SIGNOFF PASS rre16w: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   make eco-signoff at 4de38bf:
     SIGNOFF PASS rre-eco1: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures
=======

The table below gives each layout's sign-off figures, with its previous release's setup slack and power under
"Before" (R09 to R34). Setup is at the slow corner with 5% OCV, hold the worst of the fast and slow corners, power
that of the workload run at typical in mW, and cells those of synthesis.

==============  ==========  =========  ==========  =======  ===============  ====================  ============
Layout          Setup, ns   Hold, ns   Power, mW   Cells    Cell area, um2   With SRAMs, um2       Before
==============  ==========  =========  ==========  =======  ===============  ====================  ============
``rre``         +0.406      +0.094     45.25       35,118   703,200          982,771 (55.7%)       +0.477/45.1
``rre-eco1``    +0.637      +0.086     45.48       35,580   706,457          986,028 (55.9%)       +0.214/45.3
``rre150``      +0.182      +0.092     50.33       36,261   719,390          998,961 (56.7%)       +0.193/49.5
``rre12``       +0.324      +0.086     52.31       39,301   868,740          1,148,311 (55.8%)     +0.493/52.0
``rre12-eco1``  +0.552      +0.104     52.37       39,269   865,518          1,145,089 (55.6%)     +0.493/52.04
``rre12lp``     +0.393      +0.093     43.02       42,236   880,214          1,159,785 (56.3%)     +0.370/42.66
``rre12c``      +0.001      +0.063     47.33       35,237   825,514          1,105,085 (56.4%)     +0.180/47.07
``rre12w``      +0.163      +0.073     50.93       35,319   826,847          1,230,262 (56.2%)     +0.180/49.88
``rre16w``      +0.236      +0.074     55.79       39,146   957,778          1,361,193 (55.9%)     +0.239/55.59
==============  ==========  =========  ==========  =======  ===============  ====================  ============

Against the previous releases, power rose by 0.15 to 1.05 mW, and setup slack moved by less than 0.08 ns on six
layouts. ``rre-eco1``, laid out afresh rather than spliced, has +0.637 ns against the ECO's +0.214 ns. ``rre12``
fell from +0.493 to +0.324 ns. ``rre12c`` meets setup by +0.001 ns on the parameter memory's read into
``u_csr.read_data[12]``, against +0.131 ns in the flow's own report at the finish and +0.180 ns in Release 5.0. That
path was not read further.

Every one of the project's own scripts passed on every layout but ``rre12c``, where the clone check failed:

.. code-block:: text

   deepest buffer level            2
   clone_report: FAIL: group u_interp.mu_s3[3]$_DFF_PP0_ of u_interp.mu_s3[3]$_DFF_PP0_ has 2 buffer levels, over 1

The register's net reaches its 8 pins through ``net10948`` (6 loads) and then ``net11313`` (2), and that layout
stands in ``signoff/pending``. The other scripts passed on every layout: the stage balance placed and routed, the
clone groups elsewhere, the floorplan and chain check on the placed and finished layouts, the scan flush through
every chain, the four-state check with each layout's RTL patches, the pipeline latency (8 stages), the proof of each
finished netlist against its RTL, the abstract and feed point checks of the layouts that drop into another's place,
the spare cell checks, the bench comparisons of the low-power and compact layouts, and the stepper proof with its
failing case.

Not run: the release bars (``signoff run --release``) on Release 8.0's layouts, and the power breakdown by class.
