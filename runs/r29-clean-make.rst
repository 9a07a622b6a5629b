r29: both levels with corr's hold margin at 0.2 ns and the chip's hold rounds keeping setup
===========================================================================================

Run r27 left four of release 1.1's floors missed or unmeasured. Two flow
changes aim at them:

- Commit 3a0d588: ``corr``'s last hold round on the kit's Liberty repairs
  to 0.2 ns in place of 0.215 ns. On r27's routed database 896 endpoints
  were under 0.215 ns and only 8 under the floor of +0.183 ns; the 881
  delay cells of the larger margin put ``corr``'s final utilization at
  49.45%, over the band of 46% +- 3.
- Commit 0d3d66b: the chip's routed hold rounds keep 0.3 ns of setup on
  the Liberty they load (``ECO_HOLD_SETUP_MARGIN``), and the kit Liberty
  hold round keeps 0.2 ns (``ECO_FLAT_HOLD_SETUP_MARGIN``). OpenROAD's hold
  repair keeps no setup margin by default, and it runs after the last
  setup round; run r27 read chip setup +0.239 ns and flat setup +0.043 ns
  at the end, against +0.279 and +0.173.

Run r28, ``make signoff SIGNOFF_ARGS=--record`` in a clean clone at
3a0d588, was stopped during ``corr``'s routed repair so that run r29 had
the machine. It decided nothing.

Run r29
-------

``make signoff SIGNOFF_ARGS=--record`` started at 06:38 UTC in a clean
clone at 0d3d66b, with ``build/`` a link to an empty folder under
``/var/cache`` and the flow's fixed 8 threads.

``corr``'s last hold round on the kit's fast Liberty found 274 endpoints
under 0.2 ns and inserted 74 buffers. The floorplan check of the final
database read a utilization of 48.94%, within the band (r27: 49.45%), and
chains of 463 to 464 flops. ``corr``'s sign-off passed with its seven
goals and was recorded in the run's clone::

   SIGNOFF PASS corr

Figures (``report.json``): setup +0.929 ns, recovery +2.985 ns, hold
+0.188 ns (fast corner), power 72.57 mW, clock network 8.277 mW, cell
area 576,605 um2, wire 1.926 m, IR 0.041%, 39,915 decaps (1.158 nF) and
2,394 ``dlygate4sd3_1``, DRC 0, LVS pass. Worst slack per mode and corner
(``scripts/slack_table.py``)::

   mode   corner                      setup      recovery          hold       removal  output setup   output hold
   func   fast_1p32V_m40C            +2.718        +4.035        +0.188        +0.470        +2.635        +0.205
   func   slow_1p08V_125C            +0.929        +2.985        +0.543        +1.057        +1.603        +0.808
   func   typ_1p20V_25C              +2.417        +3.656        +0.323        +0.680        +2.262        +0.413

Every ``corr`` floor of release 1.1 is met, and the utilization is back in
its band: the 0.2 ns margin is kept.

The chip's global route ended with no overflow and its detailed route at
10:02. The session ended during the first routed repair round, and the
build folder did not survive it, so the chip of run r29 has no figure
and its ``corr`` record was not landed. The hold rounds' setup margin is
untested by this run; run r30 builds the same commit again.

Two readings made while the run went on:

- The kit's standard-cell Liberty and the flow's copy of it, which
  sign-off reads, differ in the flops' setup and hold tables
  (``dfrbpq_1`` +12%, ``sdfrbp_1`` -10%, ``sdfrbp_2`` +13% at the slow
  corner) and, averaged over whole delay tables, by less than 2% in cell
  delay. This reading did not settle whether the Liberty explains the
  flat check's lower slack; run r30's record does.
- The output port window (setup plus hold) of r27 is narrower than
  release 1.0's at every corner (slow 4.408 against 4.444 ns), so the
  output port hold floor cannot be met by moving delay cells between
  setup and hold alone.
