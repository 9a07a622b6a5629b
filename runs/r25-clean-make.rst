r25: make signoff from an empty folder at ea4ef97 (not finished at landing)
===========================================================================

``make signoff SIGNOFF_ARGS=--record`` once, from an empty build folder in
a clean clone at ea4ef97 (run r24's flow with the kit's-Liberty hold
rounds at the fast and typical corners alone), the flow's fixed 8 threads.
Started 02:06 UTC beside other work (local CI, two antenna probes, a chip
``--release`` run), so its stages took longer than run r24's.

The trial first: the two new rounds on run r24's routed database before
its output port round, at 4 threads in a folder of their own. The fast
corner's round read +0.068 ns (the ``out_data[14]`` scan input that flat
timing reads at +0.068 ns) and added one hold buffer; the typical corner's
round read +0.079 ns (``out_data[12]``) and added one; both routed with 0
violations. On the result the flow's timing on the kit's Liberty, one
corner a session, read +0.081 ns (fast) and +0.106 ns (typical) at worst,
against +0.068 and +0.067 ns on run r24's layout.

.. table:: Progress of run r25 at landing

   ======= ==================================================================
   time    step
   ======= ==================================================================
   1:43    ``corr`` signed off (``--record``): SIGNOFF PASS; its final
           database is byte-identical to run r24's, and ``runs/signoff.csv``
           is unchanged. ``--release`` on the same layout: SIGNOFF PASS
           (30 passed).
   1:43    The chip's global route database, byte-identical to run r24's.
   4:41    The routed repair rounds, each ending with 0 violations. The
           rounds up to the kit's-Liberty round as in run r24 (14 hold
           buffers); the new fast round read +0.068 ns and added 1 hold
           buffer, the new typical round read +0.079 ns and added 1, as in
           the trial; the output port round read +0.092 ns of hold.
   4:52    Fill and GDS; the chip's sign-off started.
   ======= ==================================================================

The run was stopped during the chip's sign-off, so that the session
landed between runs; the chip's sign-off, its ``--release`` run and the
flat check were not read, so run r25 decides nothing about release 1.1,
whose layouts stay run r24's. The next make run at ea4ef97 or later
repeats it from an empty folder. Its figures are not in the README.
